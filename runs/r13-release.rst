R13: release 1.0, signed off and handed off from a clean checkout
=================================================================

Commit ``3f75242`` is release 1.0 of ``dba``. It was cloned into an empty
folder with an empty ``build/`` and built by one ``make signoff handoff
THREADS=8``, without ``--record`` (31 minutes). The sign-off command gave
SIGNOFF PASS, and the scan shift simulation, the four-state reset check, the
targets script and every check of the hand-off views passed.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan_shift: pass, 1738 bits checked
   xcheck: XCHECK PASS
   check_targets: pass
   check_abstract: pass
   handoff_timing: pass

The record check held the run's figures to those of R12 in
``runs/signoff.csv``. Between R12 and this commit only documents and the
hand-off SDC check changed, and the layout came out the same: the final DEF
has the same sha256 (``c79f7d5645fd``), the GDS differs only in the date
stamps of its library and cell headers, every figure of the sign-off report
but the bench's run time is equal, and ``dba_figures.csv`` of the hand-off
is the same file. The figures of R12 and R12 (hand-off) are therefore those
of the release, and the README's table is taken from them.

``make handoff`` wrote all nine views into ``build/dba/handoff/``:
``dba.gds``, ``dba.lef``, ``dba.v``, ``dba.spef``, ``dba_SS.lib``,
``dba_FF.lib``, the SDCs ``dba_func_SS.sdc``, ``dba_func_FF.sdc``,
``dba_shift_SS.sdc`` and ``dba_shift_FF.sdc``, and ``dba_pins.csv``, with
``dba_figures.csv`` beside them. Nothing stands in ``signoff/pending``.
