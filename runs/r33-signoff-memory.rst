R33: sign-off peak memory, and the release run's schedule
==========================================================

Release 1.4's release run (R29) ran two sign-off judges at a time at every
core, and two of the 1.2 GHz grade were killed for want of memory. We
measured each judge's peak on release 1.4's layouts, in a clean clone of
``000b6c5`` whose layouts were current, with ``make CONFIG=X
"SIGNOFF_ARGS=--release -j N" signoff-config`` under
``scripts/peak_memory.py``, which samples the resident memory of the whole
process tree once a second. The clone's lock folder gained
``signoff/dba_compact_lp.limits.toml``, which ``000b6c5`` does not have, so
the judges of ``dba_1200`` and ``dba`` failed the lock check there and only
there; it takes no memory.

Alone, at 8 cores:

.. code-block:: text

   config         tree peak  at     largest single process    wall
   dba_1200       22.24 GB   475 s  13.46 GB (sign-off)       33.4 min
   dba            20.40 GB   910 s  12.64 GB                  29.1 min
   dba_compact    23.83 GB   289 s  11.52 GB                  29.0 min
   dba_1200_eco2  26.94 GB   245 s  15.34 GB                  29.1 min

The peaks come from the sign-off's own process (up to 15 GB) and the timing
and routing sessions that it runs side by side, so no two judges at 8 cores
fit the 47 GB machine less 6 GB together. ``dba_compact_lp``'s whole judge at
every core peaked at 25.2 GB (R32).

Two at a time, at 4 cores each (started 18 s apart):

.. code-block:: text

   config         tree peak  largest single process   wall       verdict
   dba_1200_eco2  22.12 GB   14.64 GB (sign-off)      49.1 min   SIGNOFF PASS, every script passes
   dba_compact    18.95 GB   10.39 GB                 45.0 min   SIGNOFF PASS, targets: clk skew 44.6 ps (known)
   both           36.68 GB at once, the least free memory 9.9 GB
   dba_1200       18.30 GB   12.52 GB                 42.3 min   SIGNOFF PASS, every script passes
   dba            19.75 GB   12.15 GB                 42.3 min   SIGNOFF PASS, every script passes
   both           34.56 GB at once, the least free memory 12.8 GB

Two judges at 4 cores take 42 to 49 minutes side by side, against 29 to 33
minutes for one at 8 cores alone, so pairs at 4 cores would judge eight
configurations in about 3.3 hours against 4 hours one at a time. The table
holds the 8-core peaks, at which ``make signoff`` runs, because the other
four configurations (``dba_1200_eco1``, ``dba_eco1``, ``dba_eco2``,
``dba_compact_lp``) are not measured at 4 cores: counted at the largest
peak, 22.1 GB, they could not pair with one another. A first run of
``dba_1200_eco2`` alone at 4 cores was stopped at 18.8 GB
after 4.4 minutes, when other work left under 6 GB free.

``make signoff`` now runs ``scripts/judge_schedule.py``: the largest judge
first, each at ``SIGNOFF_THREADS`` cores, and a judge starts only while its
measured peak in ``signoff/judge_memory.csv`` and those of the running ones
(or what they have reached, if more) fit the memory less
``SIGNOFF_RESERVE_GB``. A configuration that the table lacks counts at the
table's largest peak. Each judge's own peak goes to
``build/signoff-memory.csv``.
