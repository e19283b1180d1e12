Scan outputs driven twice
=========================

The first full sign-off of the routed partition failed one structure item:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 23 s
           fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1]

Synthesis holds each ``scan_out`` bit low through a tie cell and a port buffer, since the RTL ties the port to 0.
The scan stitch moved the port onto the chain's last flop but left the old net, still named ``scan_out[0]``, with the port buffer on it.
The stitch now removes that port buffer and the tie behind it.

The first version of the fix also removed a tie that held 38 unused write-data pins of ``g_l3[3].u_bank0.u_macro`` low.
CI's early check on the placed partition caught it (``fail endpoints/func: 38 endpoints are unconstrained``), and so did the structure check (``undriven``).
A tie or buffer now goes only when nothing else reads its output.

======================== ================= ================= ==================
Routed level             SS setup (flow)   FF hold (flow)    Cells
======================== ================= ================= ==================
``lpm_pipe`` before      12.6 ps           11.4 ps           23,703
``lpm_pipe`` after       9.4 ps            11.2 ps           23,878
``lpm_top`` before       1.9 ps            6.5 ps            32,228
``lpm_top`` after        5.6 ps            6.6 ps            32,594
======================== ================= ================= ==================

Both levels were rebuilt from the placement with ``make flow-pipe flow-top``.
