R18: dba rebuilt with the grade's changes
=========================================

The crossing bound, the sequence register, the fixed outline, the ask
array's fence and the M4 setting change ``dba`` too, so it was rebuilt and
signed off whole. The first layout failed its function, and the cause was a
fault of the flow's scan reorder. With that mended (``d11db43``), ``make
signoff SIGNOFF_ARGS=--record`` passed in a working copy at 8 threads, and
its figures are the ones in ``runs/signoff.csv``.

The scan reorder fault
----------------------

The first layout of ``d6072c7`` passed timing, DRC and LVS, but not
function:

.. code-block:: text

   FAIL  gatesim      18 of 24 items passed, 342 s
         fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL: pair 0 side 0: last book n=11 ...
   FAIL  rtl          5 of 6 items passed, 709 s
         fail registers: 97 of 13408 registers' next states differ from the RTL:
         u_front.g_array[0].u_array.g_cell[9].u_cell.g_entry[0].entry_size[0], ...
   equivalence: fail, NOT-EQUIVALENT (exit 1): 0 of 1436 outputs and macro pins proven, 1 different

All 97 registers were the size registers of bid cell 9 (``entry_size``,
``held_size`` and one ``out_size`` bit). The placed netlist was proved equal
to the RTL in CI, so the fault came later. Netlists written at five points
of the tree step and proved one by one placed it between the port buffers
(proved) and the end of the tree and chain reorder (not proved). One
connection differed between the two:

.. code-block:: text

   u_array._12902_ INVx2_ASAP7_75t_SL A | held_size[18] QN -> held_size[3] QN

Repair in placement had routed the way from one chain's last flop
(``held_size[18]``) to its ``scan_out`` through ``_12902_``, an inverter of
the cell's logic, and a repair inverter behind it. The reorder took the
first buffer or inverter on that way for the chain's end and moved it to
the chain's new last flop, so the logic behind ``_12902_`` took the wrong
register. The chain's end is now the first buffer or inverter that serves
``scan_out`` alone; a cell that also drives logic stays. On the same
placement the tree step's netlist then differed from the placed one only in
two repair inverters that serve ``scan_out`` alone, and was proved equal to
the RTL. The grade's layouts had no such way, and its tree step is
unchanged by the fix.

Figures against release 1.0.1
-----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0.1 (R15)
     - R18
   * - setup, func SS / TT / FF
     - +76.9 / +201.4 / +252.0 ps
     - +88.7 / +216.2 / +266.2 ps
   * - hold, func FF / TT / SS
     - +9.6 / +15.5 / +22.2 ps
     - +6.6 / +14.1 / +25.5 ps
   * - scan shift setup, hold
     - +5,633 ps, +9.6 ps
     - +5,717 ps, +6.6 ps
   * - port registers from the mean arrival
     - 21.7 ps
     - 24.7 ps
   * - ``clk`` skew SS / FF, insertion SS
     - 37.7 / 27.7 ps, 240.2 ps
     - 37.7 / 27.8 ps, 252.2 ps
   * - SRAM clock lead at SS
     - 41.3 to 56.8 ps
     - 34.2 to 54.5 ps
   * - placed cells, SLVT
     - 70,574, 15.1%
     - 70,607, 18.8%
   * - static drop, worse rail
     - 1.35% (8.5 mV)
     - 1.35% (8.5 mV)
   * - power on the workload at SS
     - 73.6 mW (estimate)
     - 73.9 mW (estimate)
   * - worst crossing path
     - +394.0 ps against 943 ps
     - +187.3 ps against 750 ps

Setup gained 11.8 ps; the sweep and the cross unit remain the worst classes
(+96.3 and +88.7 ps). Hold at FF fell by 3.0 ps to +6.6 ps, on a neighbor
link of the bid array, with more SLVT from the longer repair at the new
settings. The die, pins and
supply straps are those of 1.0.1.

.. code-block:: text

   SIGNOFF PASS dba: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan_shift: pass, 1722 bits checked
   xcheck: XCHECK PASS
   equivalence: pass, EQUIVALENT (exit 0): 1436 of 1436 outputs and macro pins proven (452 outputs, 984 macro pins), 0 undecided
   check_targets: pass

.. image:: r18-final.png
