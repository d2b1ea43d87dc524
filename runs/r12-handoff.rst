R12 (hand-off): views of the released layout
============================================

``make handoff`` built the nine views of the R12 layout (``final/dba.def``
sha256 ``c79f7d5645fd``) with the check of the hand-off SDCs as committed in
``af9f280``, and every check passed (1.6 minutes, 8 threads).

.. code-block:: text

   check_abstract: SIZE 262.872 BY 175.23, 21 supply straps on M9, 959 signal pins, by edge 123 north, 418 east, 0 south, 418 west
   check_abstract: pass
   handoff_timing: func SS alone: 1909 port checks, 973 equal to the layout, the others less reconvergence credit of at most 25.5 ps; worst setup 86.3 ps, hold 30.0 ps
   handoff_timing: func FF alone: 1909 port checks, 973 equal to the layout, the others less reconvergence credit of at most 14.8 ps; worst setup 249.2 ps, hold 8.2 ps
   handoff_timing: model SS: 1908 port checks, largest difference -10.0 ps (pass_in_sb[3] hold), 0 resting on an SRAM
   handoff_timing: model FF: 1908 port checks, largest difference +7.8 ps (pass_in_sb[3] setup), 0 resting on an SRAM
   handoff_timing: pass

Each Liberty model, read with the LEF as one instance of a chip-level
wrapper, was timed against the hand-off SDC of its corner and compared with
the flat timing of the final netlist and SPEF. The largest difference over
the ports of each interface, model less flat, in ps (from the table that
``scripts/handoff_timing.py check`` writes):

.. list-table::
   :header-rows: 1

   * - interface
     - check
     - ports
     - SS
     - FF
   * - ``upd_*``
     - setup / hold
     - 129
     - +0.2 / -0.1
     - +0.2 / +0.1
   * - ``upd_*``
     - clock-to-output max / min
     - 1
     - +0.5 / +0.1
     - +0.2 / -0.0
   * - ``pub_*``
     - setup / hold
     - 1
     - +0.2 / -0.2
     - +0.4 / -0.3
   * - ``pub_*``
     - clock-to-output max / min
     - 129
     - -1.4 / -1.1
     - -0.4 / -0.6
   * - ``pass_*``
     - setup / hold
     - 288
     - +8.3 / -10.0
     - +7.8 / -7.7
   * - ``pass_*``
     - clock-to-output max / min
     - 288
     - -1.1 / -1.3
     - -0.5 / -0.7
   * - ``ahb_*``
     - setup / hold
     - 51
     - +3.4 / -3.0
     - +4.3 / -3.7
   * - ``ahb_*``
     - clock-to-output max / min
     - 34
     - +1.1 / -3.5
     - +0.5 / -3.8

The pass-bus inputs differ most because their pins carry up to 19 fF of wire
into the block, which the model lumps into the pin's capacitance. No port path
passes an SRAM or has one on its clocks, so none of these figures rests on
the SRAMs' typical-only views.
