Bit-exact arithmetic
====================

The block computes every output sample exactly as the VC-1 standard (SMPTE 421M, VC-1 Compressed Video Bitstream Format and Decoding Process) defines it for progressive pictures. This chapter restates each step in the form the block implements, so that you can predict any sample on the east port from the command stream and the reference memory alone. The reference model follows it step by step.

In the formulas, ``>>`` is an arithmetic shift of a signed integer, which rounds toward minus infinity, and ``clip8(v)`` is ``min(max(v, 0), 255)``. Every other operation is exact integer arithmetic with no intermediate wrap.

Prediction
----------

Reference samples
~~~~~~~~~~~~~~~~~

A reference sample at ``(x, y)`` outside its plane takes the value at ``(clamp(x, 0, W - 1), clamp(y, 0, H - 1))``. W and H are the plane's size: ``WIDTH`` by ``HEIGHT`` for luma and ``(WIDTH + 1) / 2`` by ``(HEIGHT + 1) / 2`` for chroma. The clamp uses the picture size of the configuration packet, not the macroblock grid.

Intensity compensation
~~~~~~~~~~~~~~~~~~~~~~

When ICF is set, every sample read from the forward reference passes through a lookup table before interpolation, and ICB does the same for the backward reference (SMPTE 421M, section 8.3.8, intensity compensation). The tables of one direction are built from its LUMSCALE ``s`` and LUMSHIFT ``h`` as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Case
     - ``scale``
     - ``shift``
   * - ``s = 0``
     - -64
     - ``(255 - 2h) * 64``, plus ``128 * 64`` when ``h > 31``
   * - ``s > 0``, ``h <= 31``
     - ``s + 32``
     - ``h * 64``
   * - ``s > 0``, ``h > 31``
     - ``s + 32``
     - ``(h - 64) * 64``

A luma sample ``v`` becomes ``clip8((scale * v + shift + 32) >> 6)`` and a chroma sample becomes ``clip8((scale * (v - 128) + 128 * 64 + 32) >> 6)``. With ``s = 32`` and ``h = 0`` both tables are the identity.

Bicubic luma interpolation
~~~~~~~~~~~~~~~~~~~~~~~~~~

Luma is bicubic unless ``BILINEAR`` is set (SMPTE 421M, section 8.3.6, bicubic interpolation). Output sample ``(i, j)`` of luma block ``b`` uses the vector of that block, ``lmv`` for a 1MV macroblock and ``lmv[b]`` for a fourmv macroblock. Its integer position is ``X = 16 mbx + 8 (b mod 2) + (mvx >> 2) + j`` and ``Y = 16 mby + 8 (b / 2) + (mvy >> 2) + i``, and the fractional modes are ``hmode = mvx & 3`` and ``vmode = mvy & 3``. Each filter runs over four samples ``p[-1]`` to ``p[2]`` around the integer position, along the row for ``Fh`` and along the column for ``Fv``.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Mode
     - ``p[-1]``
     - ``p[0]``
     - ``p[1]``
     - ``p[2]``
   * - 1
     - -4
     - 53
     - 18
     - -3
   * - 2
     - -1
     - 9
     - 9
     - -1
   * - 3
     - -3
     - 18
     - 53
     - -4

The rounding depends on which filters run. RND is the bit of the configuration packet, and ``S`` is 4 for mode 2 and 6 for modes 1 and 3.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Modes
     - Prediction
   * - ``hmode = 0``, ``vmode = 0``
     - ``ref(X, Y)``
   * - ``hmode != 0``, ``vmode = 0``
     - ``clip8((Fh + 2^(S-1) - RND) >> S)`` on row Y
   * - ``hmode = 0``, ``vmode != 0``
     - ``clip8((Fv + 2^(S-1) - 1 + RND) >> S)`` on column X
   * - both nonzero
     - two passes, below

When both modes are nonzero, the vertical pass runs first on the eleven columns ``X - 1`` to ``X + 2`` that the outputs of a row need, and its results are kept signed and unclipped. With ``shift = (sv[hmode] + sv[vmode]) >> 1``, ``sv = (0, 5, 1, 5)`` and ``r = 2^(shift-1) + RND - 1``, each column gives ``t = (Fv + r) >> shift``. The horizontal pass then gives ``clip8((Fh(t) + 64 - RND) >> 7)``.

Bilinear interpolation
~~~~~~~~~~~~~~~~~~~~~~

Chroma is always bilinear, and luma is bilinear when ``BILINEAR`` is set (SMPTE 421M, section 8.3.6, bilinear interpolation). With ``dx = mvx & 3``, ``dy = mvy & 3`` and the four samples ``A = p(X, Y)``, ``B = p(X + 1, Y)``, ``C = p(X, Y + 1)`` and ``D = p(X + 1, Y + 1)``, the prediction is

::

   ((4 - dx)(4 - dy) A + dx (4 - dy) B + (4 - dx) dy C + dx dy D + 8 - RND) >> 4

A chroma block of Cb or Cr uses the chroma vector ``cmv`` at ``X = 8 mbx + (cmvx >> 2) + j`` and ``Y = 8 mby + (cmvy >> 2) + i``. The result never needs a clip.

Both directions and failed fetches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A macroblock predicted from both directions averages the two predictions of each sample as ``(pf + pb + 1) >> 1``. When the fetch of a macroblock has failed because of a fabric reset, every sample of its inter blocks is predicted as 128, whatever the direction. A read with an error response is not a failure, because its data is used as returned.

Inverse transform
-----------------

Each coded block holds 64 coefficients in raster order. A coefficient is the low 12 bits of its 16-bit field, taken as a signed value from -2048 to 2047. The transform is separable (SMPTE 421M, section 8.1, inverse transform), with a row pass followed by a column pass over the 8x8 array.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Type
     - Row pass
     - Column pass
   * - 8x8
     - 8-point on every row
     - 8-point on every column
   * - 8x4
     - 8-point on every row
     - 4-point on rows 0 to 3 and on rows 4 to 7
   * - 4x8
     - 4-point on columns 0 to 3 and on columns 4 to 7
     - 8-point on every column
   * - 4x4
     - 4-point on each half row
     - 4-point on each half column

The row pass uses ``k = 4``, ``n = 3`` and ``e = 0``. The column pass uses ``k = 64``, ``n = 7``, and ``e = 1`` in the 8-point transform only. The 8-point transform of ``s0`` to ``s7`` is

::

   t1 = 12 (s0 + s4) + k      t2 = 12 (s0 - s4) + k
   t3 = 16 s2 + 6 s6          t4 = 6 s2 - 16 s6
   a0 = t1 + t3   a1 = t2 + t4   a2 = t2 - t4   a3 = t1 - t3
   b0 = 16 s1 + 15 s3 +  9 s5 +  4 s7
   b1 = 15 s1 -  4 s3 - 16 s5 -  9 s7
   b2 =  9 s1 - 16 s3 +  4 s5 + 15 s7
   b3 =  4 s1 -  9 s3 + 15 s5 - 16 s7
   d0 = (a0 + b0) >> n          d7 = (a0 - b0 + e) >> n
   d1 = (a1 + b1) >> n          d6 = (a1 - b1 + e) >> n
   d2 = (a2 + b2) >> n          d5 = (a2 - b2 + e) >> n
   d3 = (a3 + b3) >> n          d4 = (a3 - b3 + e) >> n

and the 4-point transform of ``s0`` to ``s3`` is

::

   t1 = 17 (s0 + s2) + k      t2 = 17 (s0 - s2) + k
   t3 = 22 s1 + 10 s3         t4 = 22 s3 - 10 s1
   d0 = (t1 + t3) >> n        d1 = (t2 - t4) >> n
   d2 = (t2 + t4) >> n        d3 = (t1 - t3) >> n

The row pass output is kept exact. The column pass output is saturated to the 10-bit residual ``clamp(d, -512, 511)``. A block without coefficients has a residual of 0.

Reconstruction
--------------

An inter block gives ``v = clip8(pred + res) - 128`` and an intra block gives ``v = res``. Both are signed values from -512 to 511 and are the input of overlap smoothing.

Overlap smoothing
-----------------

An edge between two 8x8 blocks of the same plane is smoothed when both blocks have ``smooth`` set (SMPTE 421M, section 8.5, overlapped transform smoothing). The header resolution in the interface document gives ``smooth`` for each block. Luma edges lie at every multiple of 8 and chroma edges at every multiple of 8 of the chroma plane, so that chroma is smoothed only between macroblocks. The edges and the picture border are those of the macroblock grid, ``16 MBW`` by ``16 MBH`` luma samples, so that in a picture whose width is not a multiple of 16 an edge beyond ``WIDTH`` is smoothed like any other. The outer border of the grid is never smoothed.

The whole picture is filtered in two passes. The first pass filters every vertical edge along the rows that cross it. The second pass filters every horizontal edge along the columns that cross it, on the values the first pass left. Nothing is clamped between the passes. For the four samples ``x0, x1 | x2, x3`` across an edge, with ``x0`` farthest to the left or top, the filter gives

::

   y0 = (7 x0 + x3 + r0) >> 3
   y1 = (-x0 + 7 x1 + x2 + x3 + r1) >> 3
   y2 = (x0 + x1 + 7 x2 - x3 + r0) >> 3
   y3 = (x0 + 7 x3 + r1) >> 3

with ``r0 = 4`` and ``r1 = 3`` on an even row of the plane (vertical edges) or an even column (horizontal edges), and ``r0 = 3`` and ``r1 = 4`` on odd ones. The sample sent east is ``clip8(v + 128)``.

Value ranges
------------

The ranges below are interval bounds over every legal input. You can size datapaths from them, because no result outside them can occur.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Value
     - Range
     - Signed width
   * - Bicubic vertical pass result ``t``
     - -255 to 2295
     - 13 bits
   * - Bicubic horizontal sum ``Fh(t) + 64 - RND``
     - -9117 to 41884
     - 17 bits
   * - Row pass output, 8-point and 4-point
     - -23040 to 23040
     - 16 bits
   * - Column pass output before saturation
     - -16200 to 16200
     - 15 bits
   * - Values after the first overlap pass
     - -640 to 639
     - 11 bits
   * - Values after the second overlap pass
     - -800 to 799
     - 11 bits

Bitplane decoding
-----------------

A bitplane packet carries the flags of one plane for every macroblock of the picture, ``MBW`` by ``MBH`` flags in raster order. Its payload holds the coded bitplane that follows the INVERT and IMODE elements of the VC-1 syntax (SMPTE 421M, section 8.7, bitplane coding), and the block decodes it as that section defines, with two additions of this interface. Raw mode carries one bit a flag with no further syntax, and INVERT then inverts every flag. The payload is read from bit 63 of the first payload word on.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - IMODE
     - Mode
     - Coding
   * - 0
     - Raw
     - One bit a flag in raster order.
   * - 1
     - Norm-2
     - Flags in raster order, coded in pairs with the Norm-2 code. When the number of flags is odd, flag 0 is sent first as one plain bit and the pairs start at flag 1.
   * - 2
     - Diff-2
     - As Norm-2, then the differential step.
   * - 3
     - Norm-6
     - Six-flag tiles with the Norm-6 code, then the residual columns and row.
   * - 4
     - Diff-6
     - As Norm-6, then the differential step.
   * - 5
     - Row-skip
     - For each row from the top, one bit. A 0 makes the whole row 0, and a 1 is followed by one bit a flag from left to right.
   * - 6
     - Column-skip
     - For each column from the left, one bit. A 0 makes the whole column 0, and a 1 is followed by one bit a flag from top to bottom.

Norm-2 code
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - First flag
     - Second flag
     - Codeword
   * - 0
     - 0
     - ``0``
   * - 1
     - 0
     - ``100``
   * - 0
     - 1
     - ``101``
   * - 1
     - 1
     - ``11``

Norm-6 tiling
~~~~~~~~~~~~~

When ``MBH`` is a multiple of 3 and ``MBW`` is not, the plane is covered with tiles two flags wide and three tall. Otherwise the tiles are three wide and two tall. Tiles are sent in raster order, and each tile as one codeword for its value ``sum(f_k * 2^k)``, where ``f_k`` is flag k of the tile in raster order within the tile.

The flags that no tile covers lie in the leftmost columns and in the top row, and they follow the tiles.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Tiles
     - Placement
     - Residual, in this order
   * - Two wide, three tall
     - Columns ``MBW mod 2`` to ``MBW - 1``
     - Column 0 when ``MBW`` is odd, coded as column-skip over all rows
   * - Three wide, two tall
     - Columns ``MBW mod 3`` to ``MBW - 1``, rows ``MBH mod 2`` to ``MBH - 1``
     - Columns 0 to ``MBW mod 3 - 1`` as column-skip over all rows, then row 0 when ``MBH`` is odd as row-skip over columns ``MBW mod 3`` to ``MBW - 1``

The residual row keeps its row-skip bit even when it has no columns, as in a plane one or two macroblocks wide. That bit is read and has no effect.

Norm-6 code
~~~~~~~~~~~

Each tile value has the codeword below, first bit on the left. The code is prefix-free but not complete: a 13-bit prefix that matches no codeword is an invalid code.

.. list-table::
   :header-rows: 1
   :widths: 8 17 8 17 8 17 8 17

   * - Value
     - Codeword
     - Value
     - Codeword
     - Value
     - Codeword
     - Value
     - Codeword

   * - 0
     - ``1``
     - 16
     - ``0110``
     - 32
     - ``0111``
     - 48
     - ``00001110``
   * - 1
     - ``0010``
     - 17
     - ``00000110``
     - 33
     - ``00001010``
     - 49
     - ``0001010001``
   * - 2
     - ``0011``
     - 18
     - ``00000111``
     - 34
     - ``00001011``
     - 50
     - ``0001010010``
   * - 3
     - ``00000000``
     - 19
     - ``0001010011``
     - 35
     - ``0001000011``
     - 51
     - ``0001100000101``
   * - 4
     - ``0100``
     - 20
     - ``00001000``
     - 36
     - ``00001100``
     - 52
     - ``0001010100``
   * - 5
     - ``00000001``
     - 21
     - ``0001010101``
     - 37
     - ``0001000101``
     - 53
     - ``0001100000100``
   * - 6
     - ``00000010``
     - 22
     - ``0001010110``
     - 38
     - ``0001000110``
     - 54
     - ``0001100000011``
   * - 7
     - ``0001000111``
     - 23
     - ``0001100001101``
     - 39
     - ``0001100001001``
     - 55
     - ``000110101``
   * - 8
     - ``0101``
     - 24
     - ``00001001``
     - 40
     - ``00001101``
     - 56
     - ``0001011000``
   * - 9
     - ``00000011``
     - 25
     - ``0001011001``
     - 41
     - ``0001001001``
     - 57
     - ``0001100000010``
   * - 10
     - ``00000100``
     - 26
     - ``0001011010``
     - 42
     - ``0001001010``
     - 58
     - ``0001100000001``
   * - 11
     - ``0001001011``
     - 27
     - ``0001100001100``
     - 43
     - ``0001100001000``
     - 59
     - ``000110100``
   * - 12
     - ``00000101``
     - 28
     - ``0001011100``
     - 44
     - ``0001001100``
     - 60
     - ``0001100000000``
   * - 13
     - ``0001001101``
     - 29
     - ``0001100001011``
     - 45
     - ``0001100000111``
     - 61
     - ``000110011``
   * - 14
     - ``0001001110``
     - 30
     - ``0001100001010``
     - 46
     - ``0001100000110``
     - 62
     - ``000110010``
   * - 15
     - ``0001100001110``
     - 31
     - ``000110111``
     - 47
     - ``000110110``
     - 63
     - ``000111``

Differential step
~~~~~~~~~~~~~~~~~

In Diff-2 and Diff-6 the decoded bits are differences. Each flag is its decoded bit XOR a prediction, and the flags are rebuilt in raster order so that the prediction uses flags already rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Position
     - Prediction
   * - ``(0, 0)``
     - INVERT
   * - Rest of row 0
     - The flag to the left
   * - Rest of column 0
     - The flag above
   * - Elsewhere
     - The flag to the left when it equals the flag above, else INVERT

INVERT is used only in this prediction in the differential modes. In the other modes, INVERT set inverts every flag after decoding.

Errors
~~~~~~

The decoder takes every payload word of a packet, also those after the plane is complete, and ignores the bits left over. If the decoder needs more than ``NBITS`` bits, or meets an invalid Norm-6 code, the packet is a protocol error. No word is accepted after the edge at which ``cmd_fault`` rises, so a code fault found before the last payload word has been accepted refuses the rest of the packet.
