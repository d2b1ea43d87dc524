R27: the floorplan of dba_compact, judged at placement and global route
========================================================================

The derivative was synthesized from the twice-patched RTL (its netlist equals
``dba_eco2``'s synthesis byte for byte) and taken through floorplan and
placement in the working copy at 8 threads, three times with different
fences, then through global route with the chosen one. The flow of the last
run is commit ``542e6b7``.

Outline
-------

.. code-block:: text

   floorplan: cells 9277.0 um2, scan 980.1 (13445 flops), macros 9831.4
   floorplan: core 214.650 x 170.640 um, die 220.050 x 176.040 um (38737.6 um2, aspect 1.2500), utilization 54.8%
   floorplan: macro row ends at x 187.740, channels 19.42 36.42 69.86 86.86 120.3 137.3 170.74 187.74

The die is 16% smaller than ``dba``'s 46,063 um2 and 262 um2 under the
ceiling. The macro row is ``dba``'s, so the east strip beside the synthetic
column is 29.6 um wide instead of 72.4 um. Stage 1 stands on the joint of
ladder 3 and book 0 at x 103.58, 100.9 um from the core's west edge.

Units at one density
--------------------

Every synthesized cell was given a unit (``scripts/unit_areas.py``): 29,331
by their names and 34,088 flat cells of synthesis by the vote of their
neighbours, which settled in 7 rounds. 20 tie and unconnected cells belong to
no unit. The regions step then solved for the one density at which the cross
unit, which takes the room left in the east, is no denser than the rest:
51.7%. The floorplan check recomputes each unit's starting cells from the
scan swap's DEF and holds them to the caps of the plan:

.. code-block:: text

   units: ask      fenced   1989.0 um2 of starting cells in   3906.0 um2,  50.9% (cap 55%)
   units: bid      fenced   1972.3 um2 of starting cells in   3843.5 um2,  51.3% (cap 55%)
   units: control  free      831.4 um2 of starting cells in   1588.9 um2,  52.3% (cap 55%)
   units: cross    free     2245.5 um2 of starting cells in   4424.2 um2,  50.8% (cap 55%)
   units: front    free      684.4 um2 of starting cells in   1764.9 um2,  38.8% (cap 55%)
   units: publish  free      249.7 um2 of starting cells in    486.5 um2,  51.3% (cap 55%)
   units: stage1   fenced    117.6 um2 of starting cells in    196.5 um2,  59.8% (cap 60%)
   units: stage2   fenced    121.8 um2 of starting cells in    203.9 um2,  59.7% (cap 60%)
   units: sweep    free     2043.0 um2 of starting cells in   3947.8 um2,  51.7% (cap 55%)
   outline: the starting cells and macros take 20088.5 um2, 54.8% of the core
   check_floorplan: pass

The front end is lighter because its room is the pocket under the arrays
west of stage 1 and a 4 um column along the west edge for the update pins.

Three placements
----------------

The first two runs fenced every unit at its boxes. The third fenced only the
arrays and the two pass stages, as ``dba`` does, and left the other units to
the timing-driven placer inside the room that their boxes define.

.. list-table:: Worst setup at SS after detailed placement (estimated wires), ps
   :header-rows: 1

   * - run
     - fences
     - WNS
     - TNS
     - worst paths
   * - a
     - every unit; the publisher a 7 um column on the east edge, the cross unit in the band and in the strip on both sides of stage 2
     - -221.9
     - -11,202
     - ``u_publish.beat`` to ``pub_data`` (the beat select across a 69 um column), ``u_cross.pick_index`` to ``after_pointer`` (load of 26 fF)
   * - b
     - every unit; the publisher a 15.6 x 31 um box, stage 2 at the strip's south end, the cross unit from the strip to the control rows
     - -426.2
     - -27,117
     - ``u_sweep.current_pair`` to ``u_cross.dirty``, across a cross region 155 um tall
   * - c
     - the arrays and the pass stages
     - +14.7
     - 0
     - ``u_sweep.recip_low``, ``u_cross.u_cut_div.product_low``

``dba`` reads +44.6 ps at the same step. With every unit fenced, the room
that one density gives the cross unit east of the sweep comes in pieces, and
the publisher's 128-bit multiplexer gets either a thin column or a box that
splits the cross unit. The placer in run c put the cross unit into the book
channel and the strip, as it does in ``dba``, and the sweep into the band
east of the arrays. Run c is the floorplan. The other units' boxes remain
the plan's account of room and carry the spare grid.

Spares
------

.. code-block:: text

   spares: csr   12 groups, pitch 8.0 um over control
   spares: ctrl   5 groups, pitch 20.4 um over control publish
   spares: front  8 groups, pitch 14.9 um over front
   spares: array  6 groups, pitch 35.9 um over bid ask
   spares: sweep  4 groups, pitch 26.9 um over sweep
   spares: cross  7 groups, pitch 25.1 um over cross
   spares: 762 cells, 72 flops, fixed
   scan: chain lengths 842 843 843 842 843 843 842 843 843 842 843 843 842 843 843 877

``scripts/spare_stock.py build/dba_compact/place.def --same-as
build/dba_eco1/final/dba.def`` gives the same 762 spare and tie cells by name
and kind as ``dba_eco1``, all free. Against ``dba_1200_eco1``, whose CSR
groups hold more cells, it fails (107 missing, 39 more), as it should.

Global route
------------

.. code-block:: text

   area          overflow  gcells
   die                  0       0
   bid_array            0       0
   ask_array            0       0
   pass_bus             0       0
   route_global: func ss setup worst slack 18.38 ps
   route_global: func ff hold worst slack -1.61 ps
   route: func ss setup worst slack 77.67 ps
   route: func ff hold worst slack 1.71 ps

The overflow was zero over the die, both arrays and the pass bus, and the
repair on the global routes took setup to +77.7 ps and hold at FF to
+1.7 ps, so detailed routing went ahead (R28). Hold at FF on the global
routes is 5.3 ps thinner than ``dba``'s (+7.0 ps).

Pictures
--------

``r27-compact-place.png`` is run c after detailed placement, with the spare
groups in green. The pictures of runs a and b were not kept.

Not checked here: the per-unit density of run c after placement (the check
reports starting cells against the plan's boxes), and runs a and b beyond
placement.
