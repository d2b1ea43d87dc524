R11: every project target met
=============================

With M4 keeping a tenth of its tracks back, the R10 layout routed with no
overflow and no router marker, and ``make targets`` passed every target.

.. code-block:: text

   utilization        45.9 %                       limit 45 to 47 %         PASS
   aspect_ratio       1.500                        limit 1.5 within 1%      PASS
   slvt_share         15.5 % (10961 of 70533)      limit <= 32 %            PASS
   clk_skew_ss        36.4 ps (202.8 to 239.2)     limit <= 40 ps           PASS
   clk_insertion_ss   239.2 ps                     limit <= 314 ps          PASS
   sram_clock_ss      43.1 to 49.8 ps ahead        limit 20 to 70 ps ahead  PASS
   hclk_skew_ss       3.6 ps (210.5 to 214.1)      limit <= 40 ps           PASS
   hclk_insertion_ss  214.1 ps                     limit <= 314 ps          PASS
   clk_skew_ff        26.8 ps (128.0 to 154.8)     limit <= 40 ps           PASS
   hclk_skew_ff       4.3 ps (124.0 to 128.3)      limit <= 40 ps           PASS
   overflow_arrays    0                            limit 0                  PASS
   overflow_pass_bus  0                            limit 0                  PASS
   check_targets: pass

The flow read setup +64.1 ps and hold +8.0 ps at FF on the extracted layout,
with 70,533 placed cells. This flow is commit ``33813bc``, and the closure
run R12 builds and signs it off from a clean checkout.
