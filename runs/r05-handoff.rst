R05: hand-off views and their checks
====================================

The hand-off views were built by ``make handoff`` from a copy of the layout
that the whole sign-off passed in R04 (``final/dba.def``, sha256
``8765b9d319ff``), with ``HANDOFF_FROM`` pointing at the copy and 4 threads.
The 13 tool sessions and the checks took under two minutes, and every check
passed.

.. code-block:: text

   check_abstract: SIZE 263.844 BY 177.66, 21 supply straps on M9, 959 signal pins, by edge 123 north, 418 east, 0 south, 418 west
   check_abstract: pass
   handoff_timing: func SS alone: 1909 port checks, 973 equal to the layout, the others less reconvergence credit of at most 26.6 ps; worst setup 60.4 ps, hold 47.0 ps
   handoff_timing: func FF alone: 1909 port checks, 973 equal to the layout, the others less reconvergence credit of at most 13.7 ps; worst setup 240.5 ps, hold 18.2 ps
   handoff_timing: model SS: 1908 port checks, largest difference -8.9 ps (pass_in_sb[13] hold), 0 resting on an SRAM
   handoff_timing: model FF: 1908 port checks, largest difference +7.4 ps (pass_in_sb[13] setup), 0 resting on an SRAM
   handoff_timing: pass

Constraints
-----------

The block's SDCs source the sign-off's ``sdc.tcl`` and take their port delays
from ``at_mean_arrival``. Behind a built tree it returns ``-clock`` with
``-reference_pin`` of the one register whose clock arrival, midway between
early and late, lies nearest the mean of all the clock's registers at the
loaded corner. The timer then counts each delay from that register's
arrival: the late one for ``-max`` inputs and hold at outputs, the early one
for ``-min`` inputs and setup at outputs. At an output it also gives the path
reconvergence credit for the clock path that the launching register shares
with the reference register.

The hand-off SDCs now hold these arrivals as numbers against the clock's
edge at its port, one file per mode and corner. Read alone, they give every
input exactly the layout's slack, and every output the layout's slack less
that credit, to 0.01 ps. We keep the lower output figure, because no
receiver outside the block shares its tree.

.. list-table::
   :header-rows: 1

   * - corner
     - reference registers, late arrival (ps)
     - output credit (ps)
   * - SS
     - ``clk`` 277.1, ``hclk`` 295.7
     - 11.4 (``clk`` outputs), 17.2 (``upd_ready``), 26.6 (``hclk`` outputs)
   * - FF
     - ``clk`` 168.4, ``hclk`` 168.1
     - 6.5, 10.1, 13.7

Models
------

Each corner's model was written in a session of its own and timed as one
instance in a chip-level wrapper against that corner's hand-off SDC. The
first such run read the clock-to-output about 5% short at SS (482.0 ps
against 507.6 ps flat at ``pub_data[5]``), although setup and hold at the
inputs agreed to 0.5 ps. The model's
checks hold the block's derates and its clock-to-output arcs none, so the
chip now puts its 5% on the model as on any cell, and outputs agree to
1.5 ps.

At the pass-bus inputs the model differs by up to 8.9 ps. Those pins carry up
to 19 fF of wire into the block, which the model lumps into the pin's
capacitance, so the budgets' driver sees more load than through the wire's
resistance in flat timing (``pass_in_sb[13]`` at SS: 37.1 ps of driver delay
against 29.6 ps). The model then asks more setup and less hold there. No port
path passes an SRAM or has one on its clocks, so no figure below is an
estimate.

In the first table each row is the port of its interface with the least flat
slack for that check. Setup and hold count at the pin from the clock's edge at
the block's clock port, with the uncertainty and the budgets' driver, and
clock-to-output is the output's arrival, all in ps. The difference is the
model's value less the flat one. The second table gives the largest difference
over every port.

.. list-table::
   :header-rows: 1

   * - corner
     - port
     - check
     - flat
     - model
     - difference
     - model is
     - estimate
   * - SS
     - ``upd_valid``
     - setup
     - 131.1
     - 131.1
     - 0.0
     - safe
     - no
   * - SS
     - ``upd_data[10]``
     - hold
     - 155.7
     - 155.8
     - +0.2
     - safe
     - no
   * - SS
     - ``upd_ready``
     - clock-to-output max
     - 432.4
     - 432.9
     - +0.6
     - safe
     - no
   * - SS
     - ``upd_ready``
     - clock-to-output min
     - 365.5
     - 365.6
     - +0.1
     - optimistic
     - no
   * - SS
     - ``pub_ready``
     - setup
     - 185.4
     - 185.4
     - 0.0
     - safe
     - no
   * - SS
     - ``pub_ready``
     - hold
     - 175.1
     - 175.3
     - +0.2
     - safe
     - no
   * - SS
     - ``pub_data[46]``
     - clock-to-output max
     - 594.3
     - 594.0
     - -0.3
     - optimistic
     - no
   * - SS
     - ``pub_data[18]``
     - clock-to-output min
     - 359.0
     - 358.9
     - -0.1
     - safe
     - no
   * - SS
     - ``pass_in_sb[2]``
     - setup
     - 80.4
     - 81.6
     - +1.2
     - safe
     - no
   * - SS
     - ``pass_in_data[226]``
     - hold
     - 184.3
     - 182.4
     - -1.9
     - optimistic
     - no
   * - SS
     - ``pass_out_data[90]``
     - clock-to-output max
     - 502.9
     - 502.9
     - 0.0
     - safe
     - no
   * - SS
     - ``pass_out_data[176]``
     - clock-to-output min
     - 352.4
     - 352.3
     - -0.2
     - safe
     - no
   * - SS
     - ``ahb_haddr[6]``
     - setup
     - 86.3
     - 86.3
     - +0.1
     - safe
     - no
   * - SS
     - ``ahb_hwdata[4]``
     - hold
     - 203.7
     - 203.7
     - 0.0
     - safe
     - no
   * - SS
     - ``ahb_hrdata[2]``
     - clock-to-output max
     - 890.5
     - 890.6
     - +0.2
     - safe
     - no
   * - SS
     - ``ahb_hresp``
     - clock-to-output min
     - 412.5
     - 412.2
     - -0.2
     - safe
     - no
   * - FF
     - ``upd_valid``
     - setup
     - 58.2
     - 58.1
     - -0.1
     - optimistic
     - no
   * - FF
     - ``upd_data[45]``
     - hold
     - 110.5
     - 110.6
     - +0.1
     - safe
     - no
   * - FF
     - ``upd_ready``
     - clock-to-output max
     - 244.7
     - 245.2
     - +0.5
     - safe
     - no
   * - FF
     - ``upd_ready``
     - clock-to-output min
     - 209.1
     - 209.3
     - +0.2
     - optimistic
     - no
   * - FF
     - ``pub_ready``
     - setup
     - 114.1
     - 114.0
     - -0.1
     - optimistic
     - no
   * - FF
     - ``pub_ready``
     - hold
     - 112.0
     - 112.1
     - +0.2
     - safe
     - no
   * - FF
     - ``pub_data[46]``
     - clock-to-output max
     - 325.9
     - 325.5
     - -0.4
     - optimistic
     - no
   * - FF
     - ``pub_data[28]``
     - clock-to-output min
     - 207.4
     - 207.4
     - 0.0
     - safe
     - no
   * - FF
     - ``pass_in_sb[20]``
     - setup
     - 52.3
     - 52.5
     - +0.2
     - safe
     - no
   * - FF
     - ``pass_in_data[226]``
     - hold
     - 123.7
     - 121.4
     - -2.3
     - optimistic
     - no
   * - FF
     - ``pass_out_data[90]``
     - clock-to-output max
     - 280.2
     - 280.1
     - -0.1
     - optimistic
     - no
   * - FF
     - ``pass_out_data[176]``
     - clock-to-output min
     - 206.4
     - 206.4
     - 0.0
     - safe
     - no
   * - FF
     - ``ahb_hwdata[0]``
     - setup
     - 34.4
     - 34.4
     - 0.0
     - safe
     - no
   * - FF
     - ``ahb_hwdata[4]``
     - hold
     - 127.0
     - 127.0
     - 0.0
     - safe
     - no
   * - FF
     - ``ahb_hrdata[2]``
     - clock-to-output max
     - 473.9
     - 474.0
     - +0.1
     - safe
     - no
   * - FF
     - ``ahb_hrdata[18]``
     - clock-to-output min
     - 228.7
     - 228.7
     - 0.0
     - safe
     - no

.. list-table::
   :header-rows: 1

   * - interface
     - check
     - ports
     - largest difference, SS
     - largest difference, FF
   * - ``upd_*``
     - setup
     - 129
     - +0.1
     - +0.1
   * - ``upd_*``
     - hold
     - 129
     - +0.2
     - +0.2
   * - ``upd_*``
     - clock-to-output max
     - 1
     - +0.6
     - +0.5
   * - ``upd_*``
     - clock-to-output min
     - 1
     - +0.1
     - +0.2
   * - ``pub_*``
     - setup
     - 1
     - 0.0
     - -0.1
   * - ``pub_*``
     - hold
     - 1
     - +0.2
     - +0.2
   * - ``pub_*``
     - clock-to-output max
     - 129
     - -1.5
     - +0.5
   * - ``pub_*``
     - clock-to-output min
     - 129
     - -1.5
     - -0.7
   * - ``pass_*``
     - setup
     - 288
     - +8.2
     - +7.4
   * - ``pass_*``
     - hold
     - 288
     - -8.9
     - -7.3
   * - ``pass_*``
     - clock-to-output max
     - 288
     - -1.1
     - -0.4
   * - ``pass_*``
     - clock-to-output min
     - 288
     - -1.5
     - -0.7
   * - ``ahb_*``
     - setup
     - 51
     - +0.2
     - +0.1
   * - ``ahb_*``
     - hold
     - 51
     - 0.0
     - 0.0
   * - ``ahb_*``
     - clock-to-output max
     - 34
     - +0.8
     - +0.3
   * - ``ahb_*``
     - clock-to-output min
     - 34
     - -0.4
     - -0.2

Seen to fail
------------

A copy of the abstract with ``VSS`` as ``USE SIGNAL``, one ``VDD`` strap cut
short, two north pins swapped in the pin order, one pin given M7 and one moved
by 0.5 um gave 12 faults, among them:

.. code-block:: text

   check_abstract: FAIL LEF pin VSS is USE SIGNAL, not GROUND
   check_abstract: FAIL GDS M9 strap (256.9, 2.691, 258.5, 174.969) is not a supply pin of the LEF
   check_abstract: FAIL pass_out_data[77]: DEF layer M6, pin order M7
   check_abstract: FAIL north edge: pins are not in rising x
   check_abstract: fail, 12 faults

A hand-off SDC with the pass-bus input budget 5 ps short, and the SS model put
in the place of the FF one, gave 2,019 faults:

.. code-block:: text

   handoff_timing: FAIL func SS: pass_in_data[0] max slack 175.8006, layout 170.8006 less credit 0.0000
   handoff_timing: model FF: 1908 port checks, largest difference +413.9 ps (ahb_hrdata[2] clock-to-output max), 0 resting on an SRAM
   handoff_timing: FAIL model FF: ahb_haddr[0] min misses its budget by 52.7 ps
   handoff_timing: fail, 2019 faults

Unchecked and open
------------------

- Both models could not be timed in one session. The layout tool ties every
  corner loaded in a session to one set of constraints unless each has a
  scene of its own, and our port delays differ by corner. Each corner is
  timed in a fresh session with its own SDC.
- The sign-off's own timer picks other reference registers than ours (for
  ``hclk`` at SS, ``u_csr.counter_value[110]``). On the hand-off SPEF their
  arrivals differ from those in the hand-off SDCs by at most 1.1 ps.
- The SPEF is the flow's extraction, not the sign-off's, which sets its own
  via resistances.
- The models cover the functional mode only, and ``rst_n`` is left out of the
  comparison, since the model has a plain check where the block has a bound
  to its synchronizer. ``ahb_htrans[0]`` is not read and has no timed path.
