..
   ==========================================================================
   verification.rst : model, vectors and testbenches of Ixworth-CFR
   ==========================================================================

===============================
Ixworth-CFR verification plan
===============================

1 Model and vectors
===================

The Python model in ``model/`` implements the *Ixworth-CFR functional and
physical specification* and the *Ixworth-CFR interface specification* cycle by
cycle at the ports of both levels. ``model/generate_vectors.py`` runs each
scenario on the model and writes its vectors to ``tests/cases/``. The vector
files are generated and are committed with their generator.

1.1 Timing of a vector line
---------------------------

Line n of a run describes clock cycle n. With the ``clk`` period P, ``clk``
rises at n*P for n = 1, 2 and so on. ``reg_clk`` has a period of 20P and rises
at n*P + P/4 for every n that is a multiple of 20.

* The inputs of line n are applied at n*P + P/2. Line 0 is applied at time
  zero. ``reg_``-side inputs change only on lines where n mod 20 is 10. The
  resets may change on any line.
* The outputs of line n are sampled at n*P + P/2, just before the inputs of
  line n are applied. They reflect ``clk`` edge n and, when n is a multiple
  of 20, the ``reg_clk`` edge that follows it.

1.2 Top-level files
-------------------

A top-level run NAME has three files in ``tests/cases/``.

=======================  ======================================================
file                     content
=======================  ======================================================
``top_NAME.len``         number of lines, one hexadecimal value
``top_NAME.in``          input lines, 142 hexadecimal digits each
``top_NAME.out``         expected output lines, 144 hexadecimal digits each
=======================  ======================================================

The input line holds these fields, from bit 0 upward.

==========  ===============
bits        field
==========  ===============
511:0       ``eq_data``
512         ``eq_valid``
544:513     ``reg_wdata``
552:545     ``reg_addr``
553         ``reg_we``
554         ``reg_req``
562:555     ``fr_source``
563         ``fr_burst``
564         ``reg_rst_n``
565         ``rst_n``
567:566     zero
==========  ===============

``scan_en`` and ``scan_mode`` are held at 0 and ``scan_in`` at zero. The output
line holds these fields.

==========  ========================================================
bits        field
==========  ========================================================
511:0       ``pr_data``
512         ``pr_valid``
534:513     ``fb_freq``
535         ``fb_valid``
567:536     ``reg_rdata``
568         ``reg_ack``
571:569     zero
572         check the ``clk`` outputs (bits 535:0) on this line
573         check the ``reg_clk`` outputs (bits 568:536) on this line
575:574     zero
==========  ========================================================

The check bits are clear until the model knows the outputs after a reset.
``scan_out`` is not checked, because the flow connects it to the chains.

1.3 Tile files
--------------

A tile run NAME has ``tile_NAME.len``, ``tile_NAME.in`` and ``tile_NAME.out``,
with 34 hexadecimal digits on every line. There is no ``reg_clk``.

Input line:

==========  ====================
bits        field
==========  ====================
31:0        ``in_data``
32          ``in_valid``
54:33       ``bc_phase``
76:55       ``bc_freq``
77          ``bc_freeze``
78          ``bc_dft_pol``
126:79      ``link_in``
127         ``link_in_valid``
131:128     ``lane_id``
132         ``rst_n``
135:133     zero
==========  ====================

Output line:

==========  ============================================
bits        field
==========  ============================================
31:0        ``out_data``
32          ``out_valid``
80:33       ``link_out``
81          ``link_out_valid``
97:82       ``red_err``
98          ``red_valid``
110:99      ``red_power``
134:111     ``red_z4``
135         check this line
==========  ============================================
