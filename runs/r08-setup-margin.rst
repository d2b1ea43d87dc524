R08: setup margin, and one gcell left over
==========================================

R06 had lost 27 ps of setup against R04. Its repairs stop at zero on their own
estimate, and the extracted layout read 6 ps better than the global routes in
R04 and R06, while the global routes read 11 ps worse than the tree step's
estimate. To keep R04's 52 ps at sign-off, the route step now repairs setup
to 46 ps and the tree step to 57 ps. The lower layers keep a fifth of their
tracks for pin access instead of a quarter.

.. code-block:: text

   cts: func ss setup worst slack 59.94 ps
   route_global: func ss setup worst slack 36.26 ps
   route_repaired: func ss setup worst slack 51.31 ps
   route_repaired: func ff hold worst slack 4.51 ps
   over by 1: (68.40 88.92) (68.97 89.49) um
   route_overflow.py: 1 tracks of overflow, 1 of them over the arrays and the pass bus

The gcell at x 136.8 um cleared; the one at the mouth of the ladder channel
(x 68.4 um, 4 um above the macro row, horizontal, 21 routes on 20 tracks)
stayed, and the run stopped before detailed routing. The ask array's fence
started directly on the row above the macros' halo, so the wires that leave
the channels northward had to turn inside the array's bottom rows. R09 moves
the array ten rows up.
