..
   ==========================================================================
   top-x1.rst : study of the wider T7 integrator through the clock tree
   ==========================================================================

==============================================================
top-x1: the 33-bit integrator of R15.1 through the clock tree
==============================================================

Finding R15.1 gives the integrator 11 fraction bits, so the T7 adder grows
from 23 to 34 bits while the loop keeps its cycle timing. A standalone
synthesis of ``loop_filter`` alone had put its worst path 270 ps longer, so
the top was built with the new RTL through placement, the clock tree and the
tile and port clock stage (``make top-place top-cts top-tile-clocks``,
4 threads, RTL of commit ``d77cd13`` on the R15.1 work), on the tile of run
tile-f6. It was not routed.

Both databases were then timed in one OpenSTA session each at SS, with
placement parasitics and propagated clocks, against run top-f5's databases at
the same stages (1 thread, ``report_checks`` to the integrator registers).
The figures are the flow's estimate, not sign-off's.

==========================================  ==============  ==============
item                                        top-f5          top-x1
==========================================  ==============  ==============
worst setup, placement                      +10.0 ps        +4.1 ps
worst setup, after the tile clock stage     -50.2 ps        -65.1 ps
worst T7 path in ``clk``, same stage        -16.3 ps        -3.9 ps
T7 start of that path                       ``target[0]``   ``announce``
==========================================  ==============  ==============

At this stage the worst T7 path in ``clk`` starts at a burst-context
register in both builds, and the wider adder did not make T7 the worst
stage. The worst setup after the tile clock stage is 15 ps lower on paths
outside T7, which were not read. Routing, extraction and sign-off were not
run with this RTL.
