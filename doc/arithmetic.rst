Arithmetic
==========

This section fixes every operation of the datapath to the bit, so that the
reference model (``model/rgbd_model.py``) and the RTL give the same totals. The
rules are written as integer Python, where ``>>`` on a negative number rounds
toward minus infinity. The RTL may pipeline, share and reorder the work in any
way that keeps these results.

Helpers
-------

.. code-block:: python

   def asr(x, s):        # arithmetic shift right, rounds down
       return x >> s

   def rhu(x, s):        # round half up, then shift
       return (x + (1 << (s - 1))) >> s

   def sat(x, n):        # symmetric saturation to n-bit signed
       top = (1 << (n - 1)) - 1
       return max(-top, min(top, x))

Every saturation in the datapath is symmetric, so a 16-bit entry lies in
-32,767 to 32,767 and its negation never overflows.

Reciprocal
----------

One reciprocal rule serves the warp (1/Z') and the weight (1/(5+q)). A table of
128 entries gives a first estimate, and one Newton-Raphson step refines it to
a relative error below 3.4e-5 (about 15 bits).

.. code-block:: python

   RECIP_TABLE = [(1 << 24) // (2 * i + 257) for i in range(128)]

   def recip(z):                       # 1 <= z < 2**24
       p = z.bit_length() - 1          # 0 .. 23
       m = z << (23 - p)               # 2**23 <= m < 2**24
       y0 = RECIP_TABLE[(m >> 16) & 127]
       e = (m * y0) >> 23
       y1 = (y0 * ((1 << 17) - e)) >> 16
       return y1, p                    # 1/z is about y1 * 2**-(16 + p)

For example ``recip(1280)`` gives p = 10 and y1 = 52,428, so 1/1280 is taken as
52,428 / 2^26. The table entries lie between 32,832 and 65,280, and y1 never
exceeds 65,536, so y1 is carried as a 17-bit unsigned value (its largest value
is in fact 65,535).

Settings and pose
-----------------

The level's settings are ``fx``, ``fy``, ``cx``, ``cy`` (unsigned Q12.4
pixels), ``ifx``, ``ify`` (unsigned, 2^-20 per pixel) and the global ``zmin``
(0.25 mm). The pose words are ``r[0..8]`` (signed Q1.30) and ``t[0..2]`` (signed,
1/16 mm). ``W`` and ``H`` are the level's width and height.

Warp
----

A reference pixel at column ``u``, row ``v`` with intensity ``iref`` and depth
``d`` is back-projected, moved and projected. Lengths are in 1/16 mm.

.. code-block:: python

   z  = 4 * d                                    # 18 bits
   xn = asr(((u << 4) - cx) * ifx, 8)            # X/Z in 2^-16
   yn = asr(((v << 4) - cy) * ify, 8)
   x  = asr(xn * z, 16)
   y  = asr(yn * z, 16)

   rq = [asr(r[k], 12) for k in range(9)]       # Q1.18, 20 bits
   xp = asr(rq[0] * x + rq[1] * y + rq[2] * z, 18) + t[0]
   yp = asr(rq[3] * x + rq[4] * y + rq[5] * z, 18) + t[1]
   zp = asr(rq[6] * x + rq[7] * y + rq[8] * z, 18) + t[2]

   depth_ok = d != 0 and zp >= 4 * zmin and zp >= 16 and zp < (1 << 24)

The rotation is used to 18 fractional bits, which moves a point 10 m away by
less than 0.04 mm. Z' is tested against the minimum depth before the
reciprocal, which therefore only sees 16 <= Z' < 2^24. When ``depth_ok`` is
false the pixel is invalid and the values below are not used.

.. code-block:: python

   y1, p = recip(zp)
   xr = sat(asr(xp * y1, p), 20)                 # X'/Z' in 2^-16
   yr = sat(asr(yp * y1, p), 20)
   iz = asr(y1 << 12, p)                         # about 2^28 / Z'
   up = asr(fx * xr, 12) + (cx << 4)             # u' in 2^-8 pixel
   vp = asr(fy * yr, 12) + (cy << 4)

Sample
------

The cell's top-left pixel is (x0, y0) and the fractions are 8-bit.

.. code-block:: python

   x0, fa = asr(up, 8), up & 255
   y0, fb = asr(vp, 8), vp & 255
   in_image = 0 <= x0 and x0 + 1 <= W - 1 and 0 <= y0 and y0 + 1 <= H - 1

At a band level the cell must also lie in the band of reference row ``v``:
``y0 >= v - B`` and ``y0 + 1 <= v + B``, with B = 12 at L0 and B = 25 at L1.
The four target pixels are p00 at (x0, y0), p10 at (x0+1, y0), p01 at
(x0, y0+1) and p11 at (x0+1, y0+1), each with intensity ``I`` and depth ``D``.

.. code-block:: python

   valid = depth_ok and in_image and in_band and all four D != 0

   def bilinear(a00, a10, a01, a11):
       top = a00 * (256 - fa) + a10 * fa
       bot = a01 * (256 - fa) + a11 * fa
       val = top * (256 - fb) + bot * fb         # 2^-16 units
       gx = (a10 - a00) * (256 - fb) + (a11 - a01) * fb   # 2^-8 per pixel
       gy = (a01 - a00) * (256 - fa) + (a11 - a10) * fa
       return val, gx, gy

   it, gxi, gyi = bilinear(I00, I10, I01, I11)
   dt, gxd, gyd = bilinear(D00, D10, D01, D11)

Residual and weight
-------------------

The intensity residual is kept in 2^-7 intensity steps and the depth residual
in 0.25 mm. ``rcp_i`` and ``rcp_z`` are the scale reciprocals that the sequencer
gives the pass (section Scales).

.. code-block:: python

   ri = sat(rhu(it - (iref << 16), 9), 16)
   rz = sat(asr(dt, 16) - asr(zp, 2), 16)

   qi = min(asr(asr(ri * ri, 8) * rcp_i, 16), (1 << 20) - 1)   # ri^2/s_I in 2^-8
   qz = min(asr(asr(rz * rz, 8) * rcp_z, 16), (1 << 20) - 1)
   den = 1280 + qi + qz                                        # (5 + q) in 2^-8
   y1, p = recip(den)
   w = min(asr((5 * y1) << 8, p), 65536)                       # 5w/7 in 2^-16

``w`` is the t-distribution weight 7/(5 + q) carried as 5w/7, an unsigned value
in (0, 65,535]. The clamp at 65,536 never acts, because den = 1280 gives the
largest value, 65,535. The weighted rows therefore never reach the 16-bit
limit either, and their saturation is kept only as a guard. The scale pass adds, for each valid pixel:

.. code-block:: python

   ti = asr(w * ri * ri, 16)
   tz = asr(w * rz * rz, 16)

Jacobian
--------

Each valid pixel gives an intensity row and a depth row of seven entries: the
six Jacobian entries (translation x, y, z in mm, then rotation about x, y, z in
units of 2^-10 rad) and the residual. Intensity rows are in 2^-7 intensity and
depth rows in 0.25 mm, like their residuals.

.. code-block:: python

   gai = sat(asr(gxi * fx, 12), 18)              # intensity per unit X/Z
   gbi = sat(asr(gyi * fy, 12), 18)
   gaz = sat(asr(gxd * fx, 12), 18)              # 0.25 mm per unit X/Z
   gbz = sat(asr(gyd * fy, 12), 18)
   xs = asr(xr, 2)                               # X'/Z' in 2^-14
   ys = asr(yr, 2)
   xx = asr(xs * xs, 14)
   yy = asr(ys * ys, 14)
   xy = asr(xs * ys, 14)
   mi = sat(asr(gai * xs + gbi * ys, 14), 18)
   mz = sat(asr(gaz * xs + gbz * ys, 14), 18)

   ji = [rhu(gai * iz, 17),
         rhu(gbi * iz, 17),
         rhu(-(mi * iz), 17),
         rhu(-(gai * xy) - gbi * (16384 + yy), 17),
         rhu(gai * (16384 + xx) + gbi * xy, 17),
         rhu(-(gai * ys) + gbi * xs, 17)]

   jz = [rhu(gaz * iz, 24),
         rhu(gbz * iz, 24),
         rhu(-(mz * iz) - (4 << 24), 24),
         rhu(-(gaz * xy) - gbz * (16384 + yy) - (yp << 12), 24),
         rhu(gaz * (16384 + xx) + gbz * xy + (xp << 12), 24),
         rhu(-(gaz * ys) + gbz * xs, 24)]

   ei = [sat(j, 16) for j in ji] + [ri]          # intensity row
   ez = [sat(j, 16) for j in jz] + [rz]          # depth row
   wi = [sat(rhu(w * e, 16), 16) for e in ei]    # weighted rows
   wz = [sat(rhu(w * e, 16), 16) for e in ez]

The depth row carries the motion of Z' itself: -4 in translation z (1 mm of tz
is four depth steps) and -Y', +X' in rotation about x and y.

Sums
----

The 28 sums are the upper triangle of the 7 x 7 matrix of products of the
weighted rows with the plain rows, over the valid pixels of the accumulate
pass. Sum number ``s`` belongs to the pair (i, j) below.

======  ==================================  ==========
s       (i, j)                              meaning
======  ==================================  ==========
0-20    i <= j < 6, row-major               H_ij
21-26   (i, 6), i = 0 .. 5                  b_i
27      (6, 6)                              error
======  ==================================  ==========

.. code-block:: python

   S[s] += wi[i] * ei[j] + wz[i] * ez[j]        # 56-bit two's complement

In the lane the intensity product and then the depth product are added in two
consecutive cycles. Every product is below 2^30 in magnitude, so a pass of
76,800 pixels stays below 2^48 and the 56-bit sums never overflow.

Scales
------

The sequencer holds the scales ``s_i`` and ``s_z`` (unsigned 32 bits) and their
reciprocals. At the first iteration of a level it loads the level's initial
scales. After each scale pass with N valid pixels and totals ``ai``, ``az``
(sums of ``ti`` and ``tz``) it updates them. The accumulate pass then uses the
new scales, and so does the next scale pass.

.. code-block:: python

   def floor_scale(s, smin):
       return min(max(s, smin, 256), (1 << 32) - 1)

   s_i = floor_scale(si_init[level], si_min)    # first iteration of a level
   if n > 0:                                    # after a scale pass
       s_i = floor_scale((7 * ai) // (5 * n), si_min)
   rcp_i = min((1 << 32) // s_i, (1 << 24) - 1)
   # the same for s_z with sz_init, sz_min and az

The floor of 256 keeps the reciprocal within 24 bits. A scale pass with no
valid pixel leaves both scales as they were. The quotient ``7 ai / (5 n)`` is
the weighted mean of the squared residuals, since ``ti`` carries 5w/7.
