R14: a buffer at every port pin, for timing models that are never optimistic
===========================================================================

The hand-off of release 1.0 (R12) compared the Liberty models with flat
timing of the layout, and the models asked for less hold than the layout
needs: 10.0 ps less at ``pass_in_sb[3]`` at SS, 7.7 ps at FF, about 3 ps at
``ahb_hwdata`` and 1.4 ps less clock-to-output at ``pub_data``. The hand-off
check then let any difference up to 15 ps pass in either direction.

Cause
-----

The first cell behind ``pass_in_sb[3]`` was a repair inverter 77.7 um inside
the core (``rebuffer6987`` at x = 77.7 um, the pin at x = 0). Repair had taken
out the buffers that synthesis put at the inputs and rebuffered the nets
where the logic is, so 574 port checks had a long wire between pin and first
cell. The model writer lumps that wire into the pin's capacitance. The
chip's driver then sees the whole wire as load and is slower than it is
through the wire's resistance in flat timing, while the wire's own delay is
missing. The data arrives later in the model, so hold looks easier there.
Only ports whose net met logic directly had a buffer at the pin (187 of
them), and hold repair could still put a buffer on the pin's net in front of
it.

Fix
---

Every data port now gets a buffer at its pin in the clock-tree step (956
buffers), and the net between pin and buffer is kept from the repairs. The
repairs may still size the buffer (``pub_ready``'s became BUFx6f). The
hand-off check now fails on any optimism beyond 1 ps, and still on
pessimism beyond 15 ps. Its reference slack at each port is now the least
slack over all the port's paths with reconvergence credit switched off in
the timer, where before it was the least over the ten worst paths; on the
new layout one ``ahb_hrdata`` output had its least-credit path outside those
ten and the check of the hand-off SDC failed until then.

Layout variants
---------------

Each variant ran from the placed database at 8 threads; the sign-off figures
are ``signoff --only slack,electrical`` of the variant's layout.

.. list-table::
   :header-rows: 1

   * - variant
     - route setup margin
     - setup SS at the finish step
     - hold FF at the finish step
     - sign-off setup SS
     - sign-off hold FF
   * - release 1.0 (R12)
     - 46
     - 64.1
     - 8.0
     - 72.9
     - 8.2
   * - BUFx4 LVT at every pin, buffer and net fixed
     - 46
     - 50.7
     - 9.7
     - 59.7
     - 8.8
   * - the same with SLVT buffers
     - 46
     - 54.1
     - 5.1
     - not run
     - not run
   * - LVT, only the net fixed
     - 46
     - 60.2
     - 9.3
     - 66.0
     - 9.6
   * - LVT, only the net fixed, buffers inserted before placement repair
     - 46
     - 55.7
     - 6.2
     - not run
     - not run
   * - LVT, only the net fixed
     - 54
     - 69.6
     - 9.5
     - 75.7
     - 8.3
   * - LVT, only the net fixed (kept)
     - 62
     - 71.3
     - 10.4
     - 76.9
     - 9.6

The worst setup paths stayed inside the sweep's and the cross unit's
multipliers in every variant. The buffers cost 17 ps on ``pub_ready``, which
fans out to the publish registers' enables, and the route repair, which reads
those paths 40 ps worse than sign-off, stopped short of its 46 ps margin on
them (40.8 ps in its own table) and left the multipliers where they fell. A
fixed buffer kept its slow LVT size. With the margin at 62 ps the repair works
on past the publish registers, and the multipliers kept 1.0's margin. The
kept variant has 70,574 placed cells and 15.1% SLVT, against 70,533 and 15.5%.

Models
------

With the kept variant, ``make handoff`` gave:

.. code-block:: text

   handoff_timing: model SS: 1908 port checks, most optimistic 0.3 ps (pass_in_data[246] hold), most pessimistic 1.2 ps (ahb_hrdata[11] clock-to-output max), 0 resting on an SRAM
   handoff_timing: model FF: 1908 port checks, most optimistic 0.3 ps (pass_in_data[246] hold), most pessimistic 4.1 ps (ahb_hrdata[23] clock-to-output min), 0 resting on an SRAM
   handoff_timing: pass

The check was seen to fail twice. On the views of release 1.0 it reported
574 faults, the first ``ahb_hwdata[23] hold 100.0 ps against 101.0 ps flat,
optimistic by 1.0 ps``. On a copy of the new views whose SS model had the
hold tables of ``pass_in_data[0]`` lowered by 2 ps, with the chip session
run again on it:

.. code-block:: text

   handoff_timing: model SS: 1908 port checks, most optimistic 2.1 ps (pass_in_data[0] hold), ...
   handoff_timing: FAIL model SS: pass_in_data[0] hold 136.9 ps against 139.1 ps flat, optimistic by 2.1 ps
   handoff_timing: fail, 1 faults

``tests/test_handoff_timing.py`` holds the same comparison on hand-made
port data. The release run R15 repeats the kept variant from a clean
checkout.
