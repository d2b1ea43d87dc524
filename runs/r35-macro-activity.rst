R35: a test for dba_compact_lp's surviving mutant
==================================================

The sign-off's general mutant draw of ``dba_compact_lp`` (R32) left one
survivor of 30: in the book memory, ``walk_grant`` stuck at 1 in
``walk_grant && walk_side == side``, the select of side 0's macro. The macro
is then selected in every cycle that the walk points at side 0, asked or
not. A sweep write to that side still wins the macro, so the only change is
reads that nothing uses: no output changes, so no bench that drives and reads
the ports alone, as the sign-off's must, can catch it. In the low-power
revision each such select is also a macro clock edge.

The answer is a check of the project's own, ``tb/activity/dba_activity_tb.sv``,
which runs the top-level bench unchanged and reaches inside the design: each
book macro may be selected only to clear, for the sweep's write of its side
or for a walk read of its side, and each synthetic-ladder macro only for the
cross walk's write or the publisher's read of its side (the ladder macros'
selects follow their fixed slot frame and are not checked). ``make
CONFIG=dba_compact_lp activity`` runs all twelve runs of the configuration's
bench with it; ``make CONFIG=dba_compact_lp activity-mutant`` runs them on two
bad copies of the low-power RTL.

Run in the working copy at ``53f6e78``, with the simulator, about 10 s each:

.. code-block:: text

   make CONFIG=dba_compact_lp activity
   activity: +test=workload,exclude_provider      exit 0, 0 unasked selects reported, pass
   ... (12 runs)
   activity: pass, 12 of 12 runs

   make CONFIG=dba_compact_lp activity-mutant
   book (the survivor, put into both book macros' selects):
   ERROR: .../dba_activity_tb.sv:35: activity: book macro 0 selected with no request at 254000
   activity: the check failed as expected on the bad copy (12 of 12 runs reported unasked selects)
   syn (each synthetic macro selected on every publisher read):
   activity: the check failed as expected on the bad copy (9 of 12 runs reported unasked selects)

   make CONFIG=dba activity
   activity: pass, 12 of 12 runs

The survivor is caught by this check, not by the sign-off's mutant count,
which runs the sign-off's bench alone and stays at 29 of 30 for
``dba_compact_lp`` (the bar is 26). The check runs in CI's third lane (with
the bad copies) and in ``make signoff-config`` for every configuration from
``53f6e78`` on; release 1.5's run (R34, at ``abfff3e``) predates it.

Not covered: the ladder macros' selects, and reads that the walk asks for but
does not need (the first of release 1.0.1's review-draw survivors, in
``tb/README.rst``), which this check accepts as asked.
