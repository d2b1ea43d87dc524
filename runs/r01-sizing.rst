R01: first synthesis and the choice of DEPTH
=============================================

The first synthesis of the whole RTL (commit ``437ba10`` plus the unit files
of ``cf8f246``) was run at the slow corner with LVT and RVT cells, registers
kept by name, at each allowed ``DEPTH``. The counts include the clock gates
and every register, before scan and before hold repair.

.. list-table::
   :header-rows: 1

   * - DEPTH
     - synthesized cells
     - registers
   * - 16
     - 70,671
     - 15,238
   * - 14
     - 66,785
     - 14,432
   * - 12
     - 63,291
     - 13,392

A run at ``DEPTH`` 16 with every module kept apart shows where the cells go
(68,853 cells in that run):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - note
   * - two insertion arrays
     - 32,400
     - 16 cells of about 890 each per array, 260 of them flops (held level,
       neighbour link, two result bank entries)
   * - sweep
     - 11,300
     - notional, four partial products and the 64 x 32 reciprocal product
   * - cross unit
     - 12,900
     - two exact dividers by 10^7 (4,500), the price product (2,400),
       read-ahead queues (2,300)
   * - ladder memory, ingress, scheduler
     - 4,300
     -
   * - registers (AHB side and compute side)
     - 4,500
     -
   * - publisher, pass-through bus, the rest
     - 3,400
     -

The arrays scale with ``DEPTH`` at about 1,800 cells a step of two levels per
array side, and nothing else moves the total as much. We add about 5,000 hold
buffers at the 976 macro inputs and the scan multiplexers come inside the scan
flops, so even ``DEPTH`` 12 lands near 68,000 placed cells, about a third over
the planned 50,000 and well under the ceiling of 100,000 in the limits.
``DEPTH`` 12 comes nearest the plan, so the RTL is built at 12.

What is left over the plan is mostly arithmetic that the number formats need
(two exact divisions by 10^7 and five wide products) and the second result
bank that the review asked for. The sweep's 64 x 32 product could share the
notional multiplier at the cost of two cycles of latency; that is not done.
