Reference model and test cases
==============================

The reference model is a bit-exact Python model of the block at packet level. It takes the command words of one stream from the core reset on, the reference memory and the set of macroblocks whose fetch is lost, and it gives the east words with their ``pix_last`` flags, the final ``cmd_err`` and ``cmd_fault``, and the index of the command word that a protocol error refuses. It follows the interface document for packets, errors and the east order, and the arithmetic chapter for every sample. It needs Python 3.11 and its standard library only.

The model also counts the work of each unit for every macroblock. The throughput chapter gives the counting rules and the figures.

Organization
------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Module
     - Content
   * - ``model/vdec_model.py``
     - Stream parsing, the picture barrier, protocol errors, header resolution, prediction, reconstruction, the east order, the unit counts and the command line
   * - ``model/vdec_arith.py``
     - Intensity compensation, bicubic and bilinear interpolation, the inverse transform and overlap smoothing
   * - ``model/vdec_bitplane.py``
     - Bitplane decoder and, for building streams, its inverse
   * - ``model/vdec_packets.py``
     - Builders of command words
   * - ``model/gen_cases.py``
     - Case generator
   * - ``model/test_model.py``
     - Self-tests with hand-computed results

The model reads the stream in order, packet by packet. A configuration packet starts a new picture. A bitplane packet is decoded at once into the picture's plane. A header is resolved with the plane flags of its position and joins the queue of outstanding headers, and a coefficient packet completes the oldest header that waits for coefficients. Macroblocks leave the queue in order when they are complete, and only those are sent east. When the stream ends, each picture is reconstructed whole: every block is predicted and transformed, the overlap filter runs over the whole picture in the two passes of the arithmetic chapter, and the result is cut into groups in macroblock order. A macroblock that was never sent holds 0 and is never smoothed. No group depends on it, because the group of a macroblock holds only samples that are final once that macroblock and the ones before it have arrived.

On a protocol error the model stops at the offending word, and its index is the one reported. Every macroblock completed before it is still sent, and a macroblock still waiting for coefficients is not, together with every macroblock behind it. An exhausted bitplane payload is found in the last payload word, so that the index is that of the first word after the packet. For a Norm-6 code outside the table the index is that of the first word not yet accepted when the decoder meets the code, with a DSP that offers every word as soon as ``cmd_ready`` allows; a DSP that offers words later can have an earlier word refused. The model steps the decoder, its emitter and its bit buffer cycle by cycle to find it: the intake holds the two words after the one that the decoder has loaded, so a code met early in a long packet refuses the rest of the packet.

A few streams have an outcome that the interface leaves open, and the model rejects them with an exception instead of guessing: a header that needs a plane whose bit is set in PRESENT but whose packet was not sent, and a picture size outside 1 to 1920 by 1 to 1088. A configuration packet that arrives while headers wait for coefficients never passes the barrier, so that the model stops there and reports the word as stalled. No case contains any of these streams.

Reference memory
----------------

Every testbench run uses the same reference memory. The byte at address ``A`` is

::

   ref_byte(A) = ((A * 0x9E3779B1) mod 2^32) >> 24

that is, the top byte of the low 32 bits of the product. In SystemVerilog you can write it as below, and a 16-byte beat holds ``ref_byte`` of its 16 addresses with byte 0 in bits 7:0.

::

   function automatic logic [7:0] ref_byte(input logic [31:0] addr);
     logic [31:0] product;
     product = addr * 32'h9E3779B1;
     return product[31:24];
   endfunction

Every reference plane of every case lies below address ``0x0200_0000``, and each case places the forward and backward planes at their own 4 KB-aligned bases.

Running the model
-----------------

You can run the model on any command file and compare its output with an east file.

::

   python3 model/vdec_model.py tests/cases/inter_p.cmd --pix tests/cases/inter_p.pix
   python3 model/vdec_model.py tests/cases/fabreset.cmd --failed 0:1:0
   python3 model/vdec_model.py tests/cases/workload.cmd --counts

``--failed P:X:Y`` marks macroblock ``(X, Y)`` of picture ``P`` (counted from 0 in the stream) as lost to a fabric reset, and ``--counts`` prints the unit counts of every macroblock and the largest of each unit.

The self-tests check the transform, the overlap filter, bicubic and bilinear filtering, the bitplane codes, the east order and group sizes, the unit counts and every protocol error against results worked out by hand. Run them with either command below.

::

   python3 model/test_model.py
   python3 -m unittest discover -s model -p 'test_*.py'

Case files
----------

Each case is three text files in ``tests/cases``. Every file starts with a comment line that names its generator, which ``$readmemh`` skips.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - File
     - Content
   * - ``NAME.cmd``
     - One command word a line, 16 hex digits
   * - ``NAME.pix``
     - One east word a line, 17 hex digits: the top digit is ``pix_last`` and the other 16 are ``pix_data``
   * - ``NAME.info``
     - Four 32-bit values in hex, one a line: the number of command words, the number of east words, the expected ``cmd_fault`` (0 or 1), and the index of the first command word not accepted because of a protocol error (``ffffffff`` if none)

A testbench that sends every word of ``NAME.cmd`` from the core reset on, with the reference memory above, must see exactly the words of ``NAME.pix`` on the east port in order. When the expected ``cmd_fault`` is 1, ``cmd_ready`` must stay low from the refused word on, and the words before it must all be accepted. The expected ``cmd_err`` after the last word is 0 for every case, except as the fault injection of a run sets it.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Case
     - Content
     - How to run
   * - ``workload``
     - One B picture of 1920x1088 with its planes in separate 4 KB-aligned regions (``STRIDE_Y`` 120, ``STRIDE_C`` 60). The 120 macroblocks of row 0 are sent and the other rows are not. Every macroblock is the worst case of the throughput chapter. Headers run up to five ahead of their coefficients.
     - East always ready, fixed AXI latency, for the throughput figure
   * - ``intra``
     - 24 I and BI pictures from 1x1 to 7x5 macroblocks, back to back. OVERLAP is 1, 2 or 3 (3 acts as 0), and the plane 2 packets cover every IMODE with INVERT 0 and 1, Norm-6 with tiles two wide and three tall, three wide and two tall, residual columns, a residual row and a residual row of no columns. Some packets carry bits beyond the plane. Several blocks saturate the residual, and the overlap values reach 640 in magnitude after the first pass.
     - Normal
   * - ``inter_p``
     - Six P pictures: 1MV and fourmv (with some intra blocks), runs of eight skipped macroblocks, every transform type, ICF on and off with LUMSCALE 0 and LUMSHIFT above 31, bicubic and bilinear luma (half-sample vectors with ``BILINEAR`` set), RND 0 and 1, and OVERLAP 1 and 2 with intra, inter and skipped macroblocks side by side. Plane flags come from bitplanes in some pictures and from headers in others, and header fields that a plane overrides carry random values.
     - Normal
   * - ``inter_b``
     - Three B pictures with forward, backward and bidirectional macroblocks, direct macroblocks from plane 1 (whose BDIR field is random, 0 included), skipped and intra macroblocks, a macroblock with intra chroma only, ICB alone and with ICF, and FOURMV set at random in B headers.
     - Normal
   * - ``edges``
     - 13 pictures of 40x24, 17x33, 1x1, 5x37 and 200x3 samples and of 1x1, 1x5 and 6x1 macroblocks, with vectors reaching 2000 samples before and 3000 samples beyond the picture in every direction. The first two pictures use a 4 KB pitch and bases 32 and 16 bytes short of a boundary, so that every luma row over column 32 and every chroma row over column 16 is read as two bursts. Two I pictures of odd size smooth edges that lie beyond ``WIDTH`` in the macroblock grid.
     - Normal
   * - ``wide``
     - One I picture of 1920x32 (120x2 macroblocks) with OVERLAP 1, so that the last column's fifth row-buffer word is used, with saturating blocks in the last columns.
     - Normal
   * - ``frames``
     - Two P pictures back to back, 64x32 with ICF on and 48x48 with ICF off.
     - With error responses on the last two macroblocks of picture 0, which do not change the samples
   * - ``backpressure``
     - A P picture and a B picture of 160x32, 40 macroblocks with vectors up to 150 samples long and most blocks coded.
     - East back-pressure and the shortest AXI latency
   * - ``reset_a``, ``reset_b``
     - Two independent P streams of 4x2 and 3x2 macroblocks, each starting with its configuration.
     - Core reset in the middle of ``reset_a``, then ``reset_b`` from its first word, checked against ``reset_b.pix``
   * - ``fabreset``
     - A P picture of 3x1 macroblocks, intra, inter and intra, then a normal P picture of 3x2 macroblocks. Only the inter macroblock has a fetch, so which fetch a fabric reset loses does not depend on the fetch's queue depths. The east file expects its inter blocks predicted as 128.
     - Fabric reset that fails the fetch of macroblock (1, 0) of picture 0 (``--failed 0:1:0``)
   * - ``proto_hdr``
     - A P picture of 10x1 macroblocks: two macroblocks without coded blocks, then seven headers with coded blocks and no coefficients. The seventh header is refused (word 21). The east file holds the first two groups.
     - Check the fault, then core reset and ``clean``
   * - ``proto_coef``
     - Two complete macroblocks, then a coefficient packet with no header outstanding (word 42).
     - As ``proto_hdr``
   * - ``proto_count``
     - One complete macroblock, then a header with three coded blocks and a coefficient packet that counts 32 words (word 42).
     - As ``proto_hdr``
   * - ``clean``
     - A small I picture of 3x2 macroblocks with OVERLAP 1.
     - After a core reset that cleared a fault

Regenerating the cases
----------------------

The command below writes every case again, or only the cases named on its command line. It uses fixed seeds, so that the files come out the same on every run, and it takes a few seconds. Before writing a case it runs the model on the stream and stops if the stream stalls or faults where it should not. The case files take about 2 MB.

::

   python3 model/gen_cases.py
   python3 model/gen_cases.py intra edges

The generator builds each stream with a legal look-ahead: it never sends a header while six are outstanding. Chroma vectors are derived from the first luma vector with the 1MV rounding of the VC-1 standard, although the block takes any chroma vector as given.
