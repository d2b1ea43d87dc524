R10: clock trunks on M5 to M7
=============================

In R09 the register spread grew from 31.8 ps on the tree step's estimate to
41.2 ps on the extracted layout. Every register arrived earlier than
estimated, the arrays' by 0 to 6 ps and the cross unit's by up to 22 ps. The
tree builder prices the trunks by the layers that they will be routed on,
and with the signal range M2 to M7 for them the long trunks to the eastern
branches went onto faster layers than priced. The trunks are now held to M5
to M7 (``set_routing_layers -clock``), so the price and the route agree.

The tree step's own figures moved as expected (latency 207.9 to 229.7 ps,
skew 21.8 ps, against 226.1 to 248.8 ps and 22.7 ps in R09), but the fresh
global route left one gcell of M4 one track over at the mouth of the book
channel, and the run stopped before detailed routing:

.. code-block:: text

   over by 1: (127.68 94.05) (128.25 94.62) um
   route_overflow.py: 1 tracks of overflow, 1 of them over the arrays and the pass bus

M4 carries the macro pins' escapes out of the channels and was at 26.7% use
over the die. R11 lets global routing use nine tenths of its tracks instead
of 85%.
