Specification of the vdec block
===============================

The block ``vdec`` rebuilds VC-1 macroblocks for the media player SoC. The codec DSP on the west side decodes the entropy-coded layers and sends picture settings, bitplanes, macroblock headers with motion vectors, and dequantized coefficients. The block fetches reference samples over AXI4, interpolates the prediction, runs the inverse transform, smooths intra block edges, and sends clamped samples to the loop filter on the east side. It is built flat on IHP SG13G2 at 118.8 MHz with the yield-approved cell list and eight single-port SRAMs.

You can take progressive I, P, B and BI pictures of the Simple, Main and Advanced profiles up to 1920x1088 (120x68 macroblocks). Interlaced pictures, range reduction and range mapping are not handled. The ports, packets and the order of the sample stream are given in the interface document. The arithmetic follows the VC-1 standard (SMPTE 421M) and is restated bit-exactly in the arithmetic chapter below.

Units
-----

Every macroblock passes the units in the order below. All units run on ``clk_core`` except the AXI side of the reference fetch, which runs on ``clk_fab``.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Unit
     - Module
     - Job
   * - Command intake
     - ``vdec_cmd``
     - Parses the command stream, holds the picture settings, resolves each header with its plane flags, keeps the count of outstanding headers, and raises ``cmd_err`` and ``cmd_fault``.
   * - Bitplane decoder
     - ``vdec_bpd``
     - Decodes the seven bitplane modes into one plane SRAM each and serves the three flags of a macroblock.
   * - Reference fetch
     - ``vdec_ref``, ``vdec_axi``
     - Turns vectors into line bursts, applies intensity compensation, realigns and edge-extends lines, and writes window slots. The AXI side runs on ``clk_fab`` behind two asynchronous FIFOs (``vdec_afifo``).
   * - Interpolator
     - ``vdec_mc``
     - Bicubic or bilinear luma, bilinear chroma and bidirectional averaging, ``LANES`` samples a cycle.
   * - Inverse transform
     - ``vdec_itx``
     - 8x8, 8x4, 4x8 and 4x4 blocks: row pass, flop transpose, column pass.
   * - Overlap and reconstruction
     - ``vdec_ovl``
     - Adds the prediction to inter blocks, smooths vertical then horizontal edges between intra blocks, adds 128 and clamps, and sends groups east.

SRAMs, clock gates and synchronizers sit behind wrappers: ``vdec_sram_512x16`` and ``vdec_sram_512x64`` register every input and the read data, so a read issued in cycle t returns its data in cycle t+3. They tie the BIST pins low and ``A_DLY`` high, and hold ``A_MEN`` low while ``scan_en`` is high. ``vdec_cg`` wraps ``sg13g2_slgcp_1`` with its test enable on ``scan_en``. ``vdec_sync`` is a chain of flip-flops for one asynchronous bit, and ``vdec_rst_sync`` releases a reset through two stages unless ``test_mode`` is high.

Internal interfaces
-------------------

Every stream below is a valid/ready handshake: a transfer happens at a rising edge where both are high, and the data holds while valid is high and ready is low. The types are those of ``vdec_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Stream
     - From, to
     - Content
   * - ``pic``
     - cmd, all
     - Settings of the current picture (``pic_t``). They change only in the cycle that loads a configuration packet, once every macroblock accepted before it has been sent east. Rows 6 and 7 of the last Cr block of a picture that stops before its last macroblock row can then still be in the transform and overlap stages, so the interpolator and the overlap unit take the settings that they use with each macroblock.
   * - ``bp_*``
     - cmd, bpd
     - The words of a bitplane packet; ``bp_first`` marks its header word. The decoder accepts every payload word, also those after the plane is complete. ``bp_idle`` is high when no packet is in progress. ``bp_err`` rises on an invalid PLANE, IMODE or an exhausted payload and stays high until the reset.
   * - ``flag_*``
     - cmd, bpd
     - ``flag_req`` holds ``flag_mbx`` and ``flag_mby`` until ``flag_ack``, which is high for one cycle with the three plane flags of that macroblock on ``flag_bits``.
   * - ``hdr_*``
     - cmd, ref
     - Resolved header (``hdr_t``). ``lmv[0]`` and ``cmv[0]`` are forward, ``lmv[1]`` and ``cmv[1]`` backward, and a fourmv macroblock uses ``lmv[0]`` to ``lmv[3]`` and ``cmv[0]``. Vectors that the header does not carry are 0.
   * - ``coef_*``
     - cmd, itx
     - Coefficient words without the packet's header word, in order.
   * - ``err_set``
     - ref, cmd
     - One-cycle pulse that sets ``cmd_err``.
   * - ``mb_*``
     - ref, mc
     - Macroblock (``mb_t``) whose windows are complete or failed, in macroblock order, with its slot.
   * - ``rel_*``
     - mc, ref
     - One-cycle pulse freeing a slot after the last block of its macroblock has been read.
   * - ``mc_win_*``
     - mc, ref
     - Window read request in this cycle, always served; the data arrives on ``win_rdata`` three cycles later.
   * - ``info_*``
     - mc, itx
     - ``mbinfo_t`` of the next macroblock, before its first row.
   * - ``pred_*``
     - mc, ovl
     - 48 prediction rows a macroblock, blocks 0 to 5 and rows 0 to 7, eight 8-bit samples with sample j in bits 8j+7:8j. Rows of intra blocks are 0.
   * - ``res_*``
     - itx, ovl
     - 48 residual rows a macroblock in the same order, eight 10-bit signed samples with sample j in bits 10j+9:10j, tagged with block, row and ``mbinfo_t``. Blocks with no coefficients give rows of 0.
   * - ``mb_sent``
     - ovl, cmd
     - One-cycle pulse when the last word of a group is accepted east.

Window SRAMs
------------

Each window SRAM holds six slots of 84 words, slot s at words ``84s`` to ``84s + 83``. Window row r (0 to 27) of a slot is words ``84s + 3r`` to ``84s + 3r + 2``, and byte k of the row is byte ``k mod 8`` of word ``3r + k / 8``, byte 0 in bits 7:0. Rows 0 to 18 hold luma and rows 19 to 27 chroma, with Cb in bytes 0 to 8 and Cr in bytes 12 to 20.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Macroblock
     - ``win0``
     - ``win1``
   * - one direction, forward
     - 19x19 luma window, 9x9 Cb and Cr windows
     -
   * - one direction, backward
     -
     - 19x19 luma window, 9x9 Cb and Cr windows
   * - both directions
     - forward windows
     - backward windows
   * - fourmv
     - 11x11 windows of luma blocks 0 (bytes 0 to 10) and 1 (bytes 12 to 22) in rows 0 to 10
     - 11x11 windows of luma blocks 2 and 3 likewise, chroma windows in rows 19 to 27

A 19x19 luma window starts at sample ``(16x + (mvx >> 2) - 1, 16y + (mvy >> 2) - 1)`` of its reference, an 11x11 window of block b at ``(16x + 8(b mod 2) + (mvx_b >> 2) - 1, 16y + 8(b / 2) + (mvy_b >> 2) - 1)``, and a 9x9 chroma window at ``(8x + (cmvx >> 2), 8y + (cmvy >> 2))``, where ``>>`` is an arithmetic shift. Window sample (i, j) is reference sample ``(clamp(X0 + j, 0, W - 1), clamp(Y0 + i, 0, H - 1))`` of the plane after intensity compensation, with W and H the plane's size. Fourmv windows of intra blocks need not be fetched.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 24 44

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk_core``
     - ``clk_core``
     - 8.417 ns (118.8 MHz)
     - every unit and all eight SRAMs
   * - ``clk_fab``
     - ``clk_fab``
     - 7.518 ns (133 MHz)
     - AXI side of the reference fetch

Each domain's reset is asserted asynchronously and released through ``vdec_rst_sync``. The state of each reset also crosses into the other domain through a ``vdec_sync`` of two stages, whose flip-flops are reset by their own domain, so that assertion reaches the other domain synchronously. Each FIFO half is cleared asynchronously by its own domain's reset and synchronously by the other's. The FIFO pointer synchronizers have three stages, one more than the reset's, so that a half stops transferring before the other half's cleared pointer arrives. This avoids an asynchronous clear under live logic in the running domain.

There are two modes. In ``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift``, both are 1 and both clock ports run at 40 ns.

.. include:: clock_gating.rst

.. include:: arith.rst

.. include:: throughput.rst

.. include:: unit_cmd.rst

.. include:: unit_bpd.rst

.. include:: unit_ref.rst

.. include:: unit_mc.rst

.. include:: unit_itx.rst

.. include:: unit_ovl.rst

.. include:: floorplan.rst
