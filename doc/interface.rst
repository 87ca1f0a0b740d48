..
   ==========================================================================
   interface.rst : ports, registers and resets of Ixworth-CFR
   ==========================================================================

======================================
Ixworth-CFR interface specification
======================================

1 Top-level ports
=================

Every port is synchronous to the clock given in the following table, and every
output is driven from a register. Budgets count from the mean clock arrival at
the registers.

=================  =====  ====  ========  =====================================
port               dir    bits  clock     function
=================  =====  ====  ========  =====================================
``clk``            in     1               core clock, 1.0 GHz
``rst_n``          in     1     async     core reset, active low
``reg_clk``        in     1               register-port clock, 50 MHz
``reg_rst_n``      in     1     async     register-port reset, active low
``eq_valid``       in     1     clk       equalizer sample valid
``eq_data``        in     512   clk       16 lanes of X-I, X-Q, Y-I, Y-Q bytes
``pr_valid``       out    1     clk       derotated sample valid
``pr_data``        out    512   clk       derotated symbols, same layout
``fb_valid``       out    1     clk       frequency estimate acquired
``fb_freq``        out    22    clk       frequency word ``F``
``fr_burst``       in     1     clk       burst announcement, one cycle
``fr_source``      in     8     clk       announced source
``reg_req``        in     1     reg_clk   register request
``reg_we``         in     1     reg_clk   write when set
``reg_addr``       in     8     reg_clk   word address
``reg_wdata``      in     32    reg_clk   write data
``reg_ack``        out    1     reg_clk   register acknowledge
``reg_rdata``      out    32    reg_clk   read data
``scan_en``        in     1     clk       scan shift enable
``scan_mode``      in     1               test mode, static
``scan_in``        in     44    clk       scan chain inputs, chain 43 on ``reg_clk``
``scan_out``       out    44    clk       scan chain outputs, chain 43 on ``reg_clk``
=================  =====  ====  ========  =====================================

The input and output budgets in mode ``func`` are listed below.

=====================  ==========  ==========  ===========
interface              edge        input       output
=====================  ==========  ==========  ===========
``eq_``                west        650 ps
``fb_``                west                    650 ps
``pr_``                east                    450 ps
``fr_``                north       500 ps
``reg_``               north       10 ns       10 ns
``scan_en``            north       held at 0
``scan_in``            north       none
``scan_out``           north                   none
clocks, resets         north
=====================  ==========  ==========  ===========

The scan ports are specified in mode ``shift``, where every port has half
the shift period of 10 ns as its budget. In mode ``func`` ``scan_en`` and
the static ``scan_mode`` are held at 0, so no flop samples ``scan_in``. It has no budget
there and is a static input, whose wire is bounded to one ``clk`` period.
``scan_out`` is not defined in ``func`` and has no setup requirement there.
Its hold check stays, with the same budget as in ``shift``.

Chains 0 to 31 are the tiles' own, two for each tile (lane k on chains 2k and
2k+1), and are connected in the RTL. Chains 32 to 42 hold the top's ``clk``
flops and chain 43 its ``reg_clk`` flops. These are stitched by the flow after
placement, so ``scan_out[43:32]`` is tied low in the RTL. Every chain holds at
most 500 flops. The scan flops have only an inverting output, so the data
inverts at every stage of a chain.

1.1 Data ports
--------------

A sample captured from ``eq_data`` at edge t leaves on ``pr_data`` at edge t+4
with ``pr_valid`` equal to the ``eq_valid`` captured with it. ``pr_data`` is
the derotated sample in every cycle, valid or not. ``fb_freq`` is the frequency
word of the NCO one cycle after it is formed. ``fb_valid`` is set one cycle
after a context restore or DFT load, and cleared one cycle after the APPLY of
a pull-in and in core reset.

1.2 Framer side-band
--------------------

``fr_burst`` is high for one cycle with the new source on ``fr_source``.
Every cycle in which ``fr_burst`` is high is an announcement. The
announcement starts the sequence of the specification's section 4.2, which
takes four cycles from the F0 register. An announcement during a sequence is
pending until the sequence ends, and a later one replaces it. While the core is
in reset announcements are ignored. A burst whose context is restored needs
``eq_valid`` low for a guard of cycles around its announcement, which section
4.2 of the specification gives.

2 Tile ports
============

The tile ports of ``cfr_tile`` are listed in the following table. Every output
comes from a register. The tile has no parameter, and its lane index comes
from ``lane_id``.

====================  =====  ====  =====  ======================================
port                  dir    bits  edge   function
====================  =====  ====  =====  ======================================
``clk``               in     1     north  core clock
``rst_n``             in     1     west   synchronous core reset, active low
``lane_id``           in     4     west   lane index, tied at the top
``in_valid``          in     1     west   T0 input valid
``in_data``           in     32    west   T0 input sample
``out_valid``         out    1     east   T1 valid
``out_data``          out    32    east   T1 derotated symbols
``bc_phase``          in     22    west   base phase ``P``
``bc_freq``           in     22    west   frequency word ``F``
``bc_freeze``         in     1     west   zero the lane error
``bc_dft_pol``        in     1     west   DFT share from Y when set
``red_valid``         out    1     west   T5 valid
``red_err``           out    16    west   T5 lane error
``red_z4``            out    24    west   T5 DFT share, Q in bits 23:12
``red_power``         out    12    west   T1 lane power, qualified by out_valid
``link_in_valid``     in     1     north  lane k-1 fourth power valid
``link_in``           in     48    north  lane k-1 fourth power
``link_out_valid``    out    1     south  T3 valid
``link_out``          out    48    south  T3 fourth power
``scan_en``           in     1     west   scan shift enable
``scan_in``           in     2     west   scan chain inputs
``scan_out``          out    2     west   scan chain outputs
====================  =====  ====  =====  ======================================

3 Register port
===============

3.1 Handshake
-------------

The register port is a four-phase request and acknowledge handshake in the
``reg_clk`` domain. The host raises ``reg_req`` with ``reg_we``, ``reg_addr``
and ``reg_wdata`` stable, waits for ``reg_ack``, drops ``reg_req``, and waits
for ``reg_ack`` to fall before the next request. ``reg_rdata`` is valid from
the rise of ``reg_ack`` until the next rise. A write returns zero on
``reg_rdata``.

The ``reg_clk`` side moves through four states.

=======  ==========================================================
state    behaviour
=======  ==========================================================
IDLE     with ``reg_req`` set and the returned acknowledge clear, hold
         the request fields and raise the request to the core
REQUEST  when the synchronized acknowledge is set, capture the read data
         and raise ``reg_ack``
ACK      when ``reg_req`` is clear, drop the request to the core
DONE     when the synchronized acknowledge is clear, drop ``reg_ack``
=======  ==========================================================

On the core side, when the synchronized request is set and the core
acknowledge is clear, the access is carried out and the acknowledge is raised.
A register access takes one ``clk`` cycle and a ``CTX_DATA`` read takes two. When
the synchronized request is clear, the core acknowledge falls. The core read
data register is loaded at each access, with zero for a write.

3.2 Register map
----------------

Addresses are word addresses. Unlisted addresses read zero and ignore writes.
All registers are in the ``clk`` domain and reset by the core reset.

=======  ============  ====  =============================================  ==============
address  name          type  fields                                         reset
=======  ============  ====  =============================================  ==============
0x00     ID            RO    31:8 ``0x434652``, 7:0 ``DFT_BINS``            0x43465204
0x01     CONTROL       RW    0 DFT polarization (0 X, 1 Y)                  0x00000000
0x02     GEAR_DWELL    RW    15:0 valid error cycles for each gear          0x00000100
0x03     GEAR_KP       RW    4g+3:4g proportional shift of gear g           0x77665544
0x04     GEAR_KI       RW    4g+3:4g integral shift of gear g               0xBA988776
0x05     FREEZE        RW    3:0 threshold shift (0 off), 31:16 hold        0x00400002
0x06     FREQ          RW    21:0 read ``F``, write ``I``                   0
0x07     GEAR          RW    2:0 gear                                       0
0x08     STATUS        RO    see below                                      0
0x09     CTX_INDEX     RW    7:0 context entry                              0
0x0A     CTX_DATA      RW    31 valid, 24:22 gear, 21:0 frequency           none
0x0B     POWER         RO    31:16 long average, 15:0 short average         0
=======  ============  ====  =============================================  ==============

Each register keeps only the fields listed, and the other bits read zero.
Written ``GEAR_KP`` and ``GEAR_KI`` values must meet the bound on the shifts
of every gear in use given in section 3.6 of the *Ixworth-CFR functional and
physical specification*, or the loop can become unstable. The bound limits
each ``GEAR_KI`` field in use to 11, because a larger shift rounds the
integral step of a small error sum to zero and leaves a residual
uncorrected.
A ``CTX_DATA`` read of a word that was never written since power-up returns
undefined bits 24:0.
A ``FREQ`` read returns ``F`` sign-extended to 32 bits, which is the integer
part of the integrator plus the proportional term. The core samples ``F``
once, as it is before the ``clk`` edge at which the core carries out the
access, and ``reg_rdata`` returns that value. A ``FREQ`` write loads
the integer part of the integrator and sets its 11 fraction bits to one half.
The fraction is not visible at the register port, and ``CTX_DATA`` holds the
integer part only. The ``STATUS`` fields are gear (2:0), ``acquired`` (3),
``frozen`` (4), sequence busy (5, set while the announcement sequence is in
WRITE, READ or APPLY), ``hold`` (6), source active (7), active
source (15:8) and the peak bin index ``k`` as a signed 4-bit value (19:16).
Bits 31:20 read zero.

3.3 Collisions
--------------

Requests that meet on one resource are resolved as follows.

* A ``CTX_DATA`` access and a framer announcement: the framer wins. The
  register access waits while a sequence runs or starts in the same cycle,
  and is carried out in the first IDLE cycle with no announcement.
* An announcement during a sequence: kept as pending, newest wins, and started
  after APPLY.
* A ``FREQ`` write and the loop's integrator update in the same cycle: the
  write wins, and the loop continues from the written value.
* A ``FREQ`` or ``GEAR`` write and a context restore or DFT load in the same
  cycle: the restore or load wins and the write is lost. The access is still
  acknowledged.
* A ``FREQ`` write at the APPLY edge of a source without a valid context: the
  write takes effect, and the integrator then holds the written value.
* A ``GEAR`` write and a gear step of the sequencer: the write wins.

4 Resets
========

Both resets must stay asserted for at least 4 ``reg_clk`` periods (80 ns),
which covers both synchronizers and a full handshake.

4.1 Core reset
--------------

``rst_n`` passes two synchronizer flops, so the core registers take their
reset values from the third ``clk`` edge after ``rst_n`` falls, and the third
edge after it rises is the first normal edge. In reset every ``clk`` register takes
its reset value, except the core read data register and the context SRAM. A
core reset that takes effect at the closing edge of WRITE writes nothing to
the context memory. The outputs ``pr_valid``, ``fb_valid``, ``pr_data`` and ``fb_freq`` are zero.
Announcements and ``eq_`` samples are ignored.

While the core is in reset the register port completes no new transfer.
``reg_ack`` stays low and a pending request is carried out after the core
leaves reset. An access whose core acknowledge was raised before the reset
took effect may still complete, up to two ``reg_clk`` periods into the reset,
with its pre-reset read data. The core then carries out the same access once
more after reset, because the request is still raised, and that second result
is not returned.

4.2 Register-port reset
-----------------------

``reg_rst_n`` likewise takes effect from the third ``reg_clk`` edge after it
falls.
While it is asserted, ``reg_ack`` and ``reg_rdata`` are zero and ``reg_req`` is
ignored. The core keeps running. A core access in flight is finished and its
result is dropped. The held request fields take no reset, so such an access
uses the fields as the host wrote them. After the reset ends, a request that is already raised is
accepted in the first ``reg_clk`` cycle.
