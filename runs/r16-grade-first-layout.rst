R16: the 1.2 GHz grade's first layouts
======================================

The first layout of the grade took release 1.0.1's RTL and flow (``e2bedf0``)
with ``clk`` at 833 ps and the 30% port budgets at 250 ps, in a scratch copy
whose crossing bound was still 943 ps. It ran through to GDS, and
``signoff --only timing`` read its layout. A second run of the same RTL with
the committed constraints of the grade (``ed94a4c``: period from the
configuration, crossings at 750 ps) stopped before detailed routing.

Paths by class
--------------

``scripts/path_classes.py`` on the sign-off's timing table of the functional
mode at SS gives, for each class, the worst endpoint slack in ps. "Expected"
is R15's slack less the 110 ps that the shorter period takes.

.. list-table::
   :header-rows: 1

   * - class
     - R15 (0.943 ns)
     - expected at 0.833 ns
     - R16 (0.833 ns)
   * - cross unit products and dividers
     - +76.9
     - -33.1
     - +44.0
   * - sweep products and dividers
     - +78.6
     - -31.4
     - +52.8
   * - ``pub_ready`` to the publish registers
     - +91.8
     - -18.2
     - +9.4
   * - insertion cell neighbor link
     - +110.7
     - +0.7
     - +54.0
   * - array feed
     - +157.3
     - +47.3
     - +106.2
   * - pass bus
     - +162.2
     - +52.2
     - +89.5
   * - update port paths
     - +186.1
     - +76.1
     - +72.5
   * - macro writes
     - +193.8
     - +83.8
     - +181.2

Every class met. The repair works against the period, so at 833 ps it took
SLVT from 15.1% to 23.9% of the cells and sized up further, which no budget
from the released layout could show. Setup at SS was +9.4 ps and hold at FF
+7.5 ps (signoff ``slack``: SS, TT and FF of the functional mode).

The worst path was the one of the ``pub_ready`` class, and it alone sat far
from the rest of its class (the ``pub_data`` enables had +43.0 ps):

.. code-block:: text

   0.6478 ^ input external delay
   0.6711 ^ port_buffer_790/Y (BUFx6f_ASAP7_75t_SL)
   0.7064 v _49873_/Y (AND2x4_ASAP7_75t_SL)
   0.7532 v _62451_/Y (OR5x1_ASAP7_75t_SL)
   ...      eight more OR, OAI and AND levels of the adder
   0.9635 ^ u_publish.sequence_number[14]$_SDFFE_PP0P_/D (SDFHx2_ASAP7_75t_L)
   0.0094   slack (MET)

Synthesis had made ``load`` the carry-in of the sequence number's 16-bit
incrementer, so the pin's arrival rippled through every bit. R17 takes the
next number from a register.

Overflow
--------

With the grade's own constraints the fresh global route before detailed
routing left one gcell one track over, and the flow stopped there:

.. code-block:: text

   area          overflow  gcells
   die                  1       1
   bid_array            0       0
   ask_array            0       0
   pass_bus             0       0
   over by 1: (35.91 86.64) (36.48 87.21) um

The gcell lies at the mouth of the channel between the first two ladder
macros, at the pin edge of the second, where the wires leaving the channel
northward turn (24 routes on 23 tracks). A run with the sequence change alone
left the same gcell. The ask array's fence started ten rows above the macro
row, as R09 had set it for the same kind of gcell; R17 moves it up to twenty.

The picture is drawn from the first layout's final DEF.

.. image:: r16-final.png
