R17: the 1.2 GHz grade signed off
=================================

R17 builds the grade at ``d6072c7``: the sequence number from a register,
the outline fixed at ``dba``'s, the ask array twenty rows above the macro
row and M4 keeping a twentieth of its tracks back. ``make CONFIG=dba_1200
signoff SIGNOFF_ARGS=--record`` and ``make CONFIG=dba_1200 handoff`` ran in a
working copy at 8 threads. Its route script differed from ``d6072c7`` in one
comment.

.. code-block:: text

   SIGNOFF PASS dba_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   scan_shift: pass, 1722 bits checked
   xcheck: XCHECK PASS
   equivalence: pass, EQUIVALENT (exit 0): 1436 of 1436 outputs and macro pins proven (452 outputs, 984 macro pins), 0 undecided
   check_targets: pass
   handoff_timing: model SS: 1908 port checks, most optimistic 0.3 ps (pass_in_data[237] hold), most pessimistic 6.0 ps
   handoff_timing: model FF: 1908 port checks, most optimistic 0.3 ps (pass_in_data[248] hold), most pessimistic 2.3 ps

Two layouts before it stopped at global routing with one gcell one track
over. The first, on the die that the grade's own synthesis sized (46,347 um2,
over the limit), lay at the mouth of the first ladder channel until the ask
array moved up ten rows. A whole sign-off of that layout passed every check
but the die area goal (46,347 against 46,200 um2). On the fixed outline the
second lay on M4 at the mouth of the book channel (x 119.7 um, 22 routes on
21), and M4 then gave global routing more of its tracks. The final global
route had no overflow:

.. code-block:: text

   area          overflow  gcells
   die                  0       0
   bid_array            0       0
   ask_array            0       0
   pass_bus             0       0

Paths by class
--------------

Worst endpoint slack at SS in the functional mode, in ps
(``scripts/path_classes.py``):

.. list-table::
   :header-rows: 1

   * - class
     - R15 (0.943 ns)
     - R16 (0.833 ns)
     - R17 (0.833 ns)
   * - ``pub_ready`` to the publish registers
     - +91.8
     - +9.4
     - +51.5
   * - update port paths
     - +186.1
     - +72.5
     - +55.2
   * - cross unit products and dividers
     - +76.9
     - +44.0
     - +58.5
   * - sweep products and dividers
     - +78.6
     - +52.8
     - +64.3
   * - insertion cell neighbor link
     - +110.7
     - +54.0
     - +69.7
   * - pass bus
     - +162.2
     - +89.5
     - +90.0
   * - macro writes
     - +193.8
     - +181.2
     - +149.9
   * - crossings (750 ps; R15 and R16 at their period)
     - +394.0
     - +427.1
     - +236.1

The ``pub_ready`` class's worst path now ends at a ``pub_data`` enable,
through the port buffer and the ``load`` tree, and the sequence number is
no longer on it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R17
   * - setup at SS, TT, FF (``func``)
     - +51.5, +139.5, +175.2 ps
   * - hold at SS, TT, FF (``func``)
     - +22.9, +13.6, +7.4 ps
   * - scan shift, setup and hold
     - +5,758 ps, +7.4 ps
   * - port registers from the mean arrival
     - 15.4 ps (window 41.7 ps)
   * - ``clk`` skew SS / FF, insertion SS
     - 29.4 / 22.4 ps, 232.2 ps (at most 278 ps)
   * - ``hclk`` skew SS / FF, insertion SS
     - 3.7 / 5.4 ps, 208.5 ps
   * - SRAM clock lead at SS
     - 30.0 to 41.3 ps
   * - clock slew at the registers (TT)
     - 30.1 ps
   * - placed cells, SLVT
     - 72,331, 24.4%
   * - die, starting utilization
     - 262.872 x 175.230 um (46,063 um2), 46.3%
   * - static drop, worse rail
     - 1.47% (9.3 mV)
   * - power on the workload at SS
     - 80.5 mW, of which 56.3 mW in the SRAMs (estimate)

Hold at FF is 2.2 ps less than in R15, with more SLVT in the logic. Power
rose by 6.9 mW, about a ninth.

The targets script was then run on R17's arrivals at SS with every ``clk``
arrival moved 58 ps later, an insertion of 290.2 ps. It failed in the grade
and passed with the period of ``dba``:

.. code-block:: text

   --period-ns 0.833:  clk_insertion_ss   290.2 ps   limit <= 278 ps   FAIL
   --period-ns 0.943:  clk_insertion_ss   290.2 ps   limit <= 314 ps   PASS

.. image:: r17-final.png
