R25: both ECO 2 revisions signed off, proved and handed off (working copy)
==========================================================================

The layouts are R24's, built by commit ``9c6714e``'s ECO 2 step (DEF sha256
``74b3481db57e``, ``dba_eco2``, and ``1e6745a77372``, ``dba_1200_eco2``);
``make CONFIG=... gds`` found both up to date, so nothing was rebuilt. This
run closes what R24 left open on them: ``dba_eco2`` was judged, the flow's
own equivalence proof was given the register pairing, the targets script
was run with the grade's floorplan, and both revisions were handed off.

Sign-off of ``dba_eco2``
------------------------

``make CONFIG=dba_eco2 signoff-config SIGNOFF_ARGS=--record``, alone on the
machine (R24's attempt beside another judge ran out of memory). Its figures
are in ``runs/signoff.csv`` (commit ``e0801a3``).

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  electrical   13 of 13 items passed
         slew/func/SS: 0 pins over; worst spare_csr_4_nor1/A 0.3109 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
         setup/func/SS 0.088411 ns, u_cross.b2_cum_size[11] to u_cross.u_queue_b.entry[44]
         hold/func/FF 0.006591 ns, g_cell[4].held_size[14] to a g_cell[3] entry register
   PASS  clocks       slew/func/TT 46.15 ps (at most 60), u_front.u_sched.g_array[0].exclude[4]/CLK
   PASS  goals        8 of 8 items passed
         cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0)
         nets_rerouted 285 (at most 548)
   PASS  ir           VDD 1.296 %, VSS 1.356 % (at most 3)
   SIGNOFF PASS dba_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   scan_shift: pass, 2052 bits checked
   xcheck: XCHECK PASS

The worst slew at SS is on a spare input of the patch, 9 ps inside the
limit; the ECO step's own check on its extraction had passed it too.

The flow's equivalence proof of the final netlists
--------------------------------------------------

R24's proof of ``dba_1200_eco2`` ended INCONCLUSIVE because ``bus_error``
stands on a spare flop whose name the RTL does not have, so the search found
no relation between the registers. Commit ``5dd0843``: the proof's copy of
the netlist (``scripts/strip_ports.py --register-names``) gives each spare
flop that the ECO step's list of used spares maps to a register the name of
that register in the synthesized netlist. The proof takes registers free,
so a name only guides its search.

.. code-block:: text

   dba_1200_eco2  strip_ports.py: spare_csr_11_flop1 named u_csr.bus_error$_SDFF_PP0_ for the proof
                  equivalence: pass, EQUIVALENT (exit 0): 1436 of 1436 outputs and macro pins proven
                  (452 outputs, 984 macro pins), 0 undecided, 0 different, 29.9 s
   dba_eco2       strip_ports.py: spare_csr_6_flop1 named u_csr.bus_error$_SDFF_PP0_ for the proof
                  equivalence: pass, EQUIVALENT (exit 0): 1436 of 1436 ..., 16.9 s

Seen to fail: a copy of ``dba_1200_eco2``'s final netlist with the spare
``spare_csr_14_nand4`` made a NOR2 ends NOT-EQUIVALENT (exit 1), and the
unnamed netlist ends INCONCLUSIVE (exit 2), which fails the step. Four unit
tests cover the naming, among them a register missing from the synthesis,
a spare missing from the netlist and an unparsed line, each of which stops
the script.

Targets of both ECO 2 revisions
-------------------------------

.. code-block:: text

                     dba_1200_eco2               dba_eco2
   utilization       46.3 %                      45.9 %           (45 to 47 %)
   slvt_share        25.3 %                      18.5 %           (at most 32 %)
   clk_skew_ss       29.2 ps (202.9 to 232.1)    38.6 ps (214.6 to 253.2)   (at most 40)
   clk_insertion_ss  232.1 ps (at most 278)      253.2 ps (at most 314)
   sram_clock_ss     29.5 to 41.1 ps ahead       33.7 to 54.7 ps ahead      (20 to 70)
   hclk_skew_ss      8.8 ps                      5.2 ps
   hclk_insertion_ss 214.0 ps                    218.5 ps
   clk_skew_ff       22.4 ps                     28.2 ps
   hclk_skew_ff      8.4 ps                      3.7 ps
   overflow          0 over the arrays, 0 over the pass bus, in both
   check_targets: pass (both)

Every figure equals the ECO 1 revision's (R23) but ``hclk``'s arrivals,
which moved by 0.1 to 0.3 ps. The tree itself is unchanged (sign-off's
frozen ``clock_tree`` item); the cause was not traced further.

Hand-off of both ECO 2 revisions
--------------------------------

``make handoff`` (both grades, the ECO 1 revisions' views found up to date):

.. code-block:: text

   dba_eco2       check_abstract: pass; LEF equal to dba_eco1's; pin order equal to 1.1's (959 pins)
                  model SS: most optimistic 0.5 ps (pass_in_data[245] hold), most pessimistic 1.7 ps
                  model FF: most optimistic 0.5 ps, most pessimistic 5.1 ps (ahb_hrdata[26] clock-to-output min)
                  handoff_timing: pass
   dba_1200_eco2  check_abstract: pass; LEF equal to dba_1200_eco1's; pin order equal to 1.1's
                  model SS: most optimistic 0.3 ps (pass_in_data[248] hold), most pessimistic 1.2 ps
                  model FF: most optimistic 0.3 ps, most pessimistic 0.5 ps
                  handoff_timing: pass

Each corner's model is written in a session of its own
(``flow/handoff.tcl``, ``HANDOFF_CORNER``), so no fast view carries the slow
corner's delays.

Pictures
--------

The layouts are R24's; its pictures (``r24-eco2-1200.png``,
``r24-eco2.png``) show them, with the spares that ECO 2 took in magenta.
