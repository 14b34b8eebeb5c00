Arithmetic
^^^^^^^^^^

The filter computes in IEEE 754 binary32 (FP32) on six units: the fused multiply-add
``fp_fma``, the CORDIC unit ``fp_sincos``, the reciprocal seed ``fp_recip_seed``, the
converters ``fp_from_int`` and ``fp_to_fixed``, and ``fp_misc`` for rounding to an integer,
maximum, minimum, sign changes and compares. This chapter defines every result bit by bit.
``model/fp32.py`` computes the same bits in Python, and ``tests/unit/fp/run.sh`` checks
each unit against it.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Function
     - Latency (cycles)
     - Issue rate
   * - ``fp_fma``
     - (+/-)(a b) + (+/-)c with one rounding
     - 4
     - one a cycle
   * - ``fp_sincos``
     - sin a and cos a, or the magnitude and the angle of (a, b)
     - 31 (sine and cosine), 39 (magnitude and angle)
     - one at a time
   * - ``fp_recip_seed``
     - about 1/a
     - 1
     - one a cycle
   * - ``fp_from_int``
     - 48-bit signed integer to FP32
     - 2
     - one a cycle
   * - ``fp_to_fixed``
     - FP32 to signed fixed point, saturating
     - 2
     - one a cycle
   * - ``fp_misc``
     - round to integer, max, min, abs, neg, compare
     - 1
     - one a cycle

A latency of L means that the operands given with ``in_valid`` in cycle t produce
``out_valid`` in cycle t + L. ``out_valid`` is high for one cycle and the results hold
until the next result replaces them.

Number format
~~~~~~~~~~~~~

Every unit reads FP32 inputs after flushing: a subnormal input counts as a zero of its
own sign. Results are rounded once, to nearest with ties to even, as if the exponent range
were unbounded. A rounded result of magnitude 2^128 or more becomes an infinity, and one
below 2^-126 becomes a zero, both with the sign of the exact result. No unit produces a
subnormal. The only NaN produced is 0x7FC00000 (QNAN), whatever NaN came in. There are no
exception flags.

Fused multiply-add
~~~~~~~~~~~~~~~~~~

``fp_fma`` computes r = round(p + s) with p = (-1)^op[0] a b and s = (-1)^op[1] c from the
exact product and sum. A new operation can start in every cycle. ``in_tag`` travels with
the operation and comes out as ``out_tag`` with the result.

.. list-table:: FMA operations
   :header-rows: 1

   * - ``in_op``
     - Result
   * - 0
     - a b + c
   * - 1
     - -(a b) + c
   * - 2
     - a b - c
   * - 3
     - -(a b) - c

.. list-table:: FMA results outside rounding
   :header-rows: 1

   * - Case
     - Result
   * - any input NaN, infinity times zero, or infinite p and s of opposite signs
     - QNAN
   * - p infinite
     - infinity with the sign of p
   * - s infinite
     - infinity with the sign of s
   * - p and s both zero
     - zero, negative only when p and s are both negative
   * - p zero, s not zero
     - s, exactly
   * - p + s exactly zero, p and s not zero
     - +0

A product alone is [a b + (-0)], which keeps the sign of a zero product, and a sum is
[a 1 + c].

The pipeline has four stages.

.. list-table:: FMA stages
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - unpack and classify, Booth radix-4 product of the significands in carry-save form
       (13 rows and a correction row reduced by six levels of 3:2 counters), addend
       aligned into a 74-bit window with a sticky bit for the bits below it
   * - 2
     - 3:2 merge with the addend, 48-bit prefix adder giving the sum and the sum plus one,
       incremented upper part, selection of p + s, p - s or s - p
   * - 3
     - leading zero count, normalizing shift, sticky bit from the leading and trailing zero
       counts, exponent
   * - 4
     - rounding, overflow to infinity, flush to zero, special results

The product sits at bits 47:0 of the window and the addend significand is placed at bits
73:50 and shifted right by e_a + e_b - e_c - 100 (biased exponents). When that distance is
negative the addend stays at bits 73:50, two bits clear of the product, so that the
product acts only as a sticky bit. A zero factor is handled the same way, so that the
addend passes unchanged.

Sine, cosine, magnitude and angle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fp_sincos`` is an iterative CORDIC unit in two's complement fixed point with 28 fraction
bits. ``in_vector`` selects the mode. It takes one operation at a time: ``busy`` is high
from the cycle after ``in_valid`` up to the cycle before ``out_valid``, and ``in_valid`` is
ignored while it is high, so that you can issue the next operation in the cycle of
``out_valid``. Both modes use the constants below, and x >> i is an arithmetic shift
(rounding toward minus infinity).

.. list-table:: CORDIC constants
   :header-rows: 1

   * - Name
     - Value
   * - A_i, i = 0 to 23
     - round(atan(2^-i) 2^28), from 0x0C90FDAA down to 0x20
   * - P
     - round(pi 2^28) = 0x3243F6A9
   * - H
     - round(pi/2 2^28) = 0x1921FB54
   * - X_0
     - round(2^28 / K) = 0x09B74EDB, K = prod over i = 0 to 23 of sqrt(1 + 2^-2i)

A rotation step i in direction d (+1 or -1) replaces (x, y, z) by
(x - d (y >> i), y + d (x >> i), z - d A_i).

Sine and cosine (``in_vector`` low) of a = ``in_a``:

#. If the biased exponent of a is 130 or more (abs(a) >= 8, infinities and NaN), both results
   are QNAN.
#. z = round(a 2^28), nearest even, as a signed integer.
#. If z >= P, z = z - 2P. Otherwise, if z < -P, z = z + 2P.
#. If z > H, z = z - P and n = 1. Otherwise, if z < -H, z = z + P and n = 1. Otherwise
   n = 0.
#. x = X_0, y = 0. Steps i = 0 to 23 with d = +1 when z >= 0 and d = -1 otherwise.
#. If n = 1, x = -x and y = -y.
#. ``out_a`` = F(y 2^-28) is the sine and ``out_b`` = F(x 2^-28) the cosine.

F(v) is the FP32 nearest to v, ties to even, with +0 for a zero v. The absolute error of
both results is below 2^-22 for abs(a) < 8 (2^-22.6 over 100,000 random angles). The filter
folds angles into [-pi, pi) before they reach the unit, and the margin up to 8 covers an
angle that has not been folded.

Magnitude and angle (``in_vector`` high) of the vector (x, y) = (``in_a``, ``in_b``):

#. If an input is infinite or NaN, both results are QNAN. If both inputs are zero, both
   results are +0.
#. T is the larger biased exponent. Each input becomes m 8 / 2^(T - e), rounded toward
   zero, with its own sign, where m is its 24-bit significand (0 for a zero) and e its
   biased exponent. The larger input then lies in [2^26, 2^27).
#. z = 0. If x < 0, x = -x, y = -y, and z = -P when the new y is positive and P otherwise.
#. Steps i = 0 to 23 with d = +1 when y < 0 and d = -1 otherwise.
#. M = (x >> 1) + (x >> 3) - (x >> 6) - (x >> 9) - (x >> 12) + (x >> 14) + (x >> 16)
   - (x >> 20) - (x >> 23), which is x / K to within 2^-25.
#. ``out_a`` = F(M 2^(T - 153)) is the magnitude, which can overflow or flush, and
   ``out_b`` = F(z 2^-28) is the angle atan2(y, x).

The magnitude has a relative error below 2^-21 (2^-22.2 measured) and the angle an
absolute error below 2^-21 (2^-21.9 measured). The angle lies in [-pi, pi] widened by that
error, so a vector on the negative real axis can give the FP32 just above pi.

.. list-table:: ``fp_sincos`` schedule, cycle 0 carries ``in_valid``
   :header-rows: 1

   * - Cycles (sine and cosine)
     - Cycles (magnitude and angle)
     - Step
   * - 
     - 1
     - alignment distances
   * - 1
     - 2
     - load z, or load and turn the vector
   * - 2 and 3
     - 
     - the two reductions
   * - 4 to 27
     - 3 to 26
     - 24 rotation steps
   * - 
     - 27 to 35
     - the nine terms of M, accumulated in y
   * - 28 to 30
     - 36 to 38
     - absolute value and leading zeros, then rounding, of each result
   * - 31
     - 39
     - ``out_valid``

Reciprocal seed
~~~~~~~~~~~~~~~

``fp_recip_seed`` looks up a 256-entry table with the top eight fraction bits of a. Entry i
holds the nine fraction bits of R_i = floor((2^19 + floor(d/2)) / d) with d = 513 + 2i,
which is 2 / (1 + (i + 0.5)/256) in units of 2^-9. For a normal a with biased exponent e
the seed has the sign of a, the biased exponent 253 - e and the fraction R_i 2^14. Its
relative error is below 2^-8.7, so it has more than 8 correct bits, and two Newton steps on
the FMA take it to full precision.

.. list-table:: Seed special cases
   :header-rows: 1

   * - a
     - Seed
   * - NaN
     - QNAN
   * - infinity
     - zero of the same sign
   * - zero or subnormal
     - infinity of the same sign
   * - biased exponent 253 or 254
     - zero of the same sign, because 1/a would be subnormal

Conversions
~~~~~~~~~~~

``fp_from_int`` takes a 48-bit two's complement integer and returns F of it. Integers up
to 2^24 in magnitude convert exactly. It is used for the correlator accumulators and the
time differences.

``fp_to_fixed`` returns q = round(a 2^f), to nearest with ties to even, saturated to
[-2^m, 2^m - 1] and sign-extended to 32 bits, where f is ``in_frac`` and m is ``in_msb``.
A NaN gives 0 and an infinity gives the limit of its sign.

.. list-table:: Fixed-point formats used by the filter
   :header-rows: 1

   * - Format
     - ``in_frac``
     - ``in_msb``
   * - Q2.14 gain correction
     - 14
     - 15
   * - Q8.8 delay correction
     - 8
     - 15
   * - correlator delay, 2^-16 sample
     - 16
     - 31

``fp_misc`` applies the operation of ``in_op`` to the flushed inputs. Two flags come with
every result whatever the operation: ``out_less`` is a < b, with both zeros equal and false
when either input is NaN, and ``out_finite`` is high when a is neither infinite nor NaN.

.. list-table:: ``fp_misc`` operations
   :header-rows: 1

   * - ``in_op``
     - Result
   * - 0
     - a rounded to the nearest integer, ties to even, keeping its sign (-0.5 gives -0);
       infinities pass, NaN gives QNAN
   * - 1
     - maximum of a and b; QNAN if either is NaN; of two zeros, -0 only when both are -0
   * - 2
     - minimum of a and b; QNAN if either is NaN; of two zeros, -0 when either is -0
   * - 3
     - abs(a); QNAN for a NaN
   * - 4
     - -a; QNAN for a NaN
   * - 5 to 7
     - a

Ports
~~~~~

Every unit has ``clk``, ``rst`` (synchronous, active high) and ``scan_en``. The reset
clears the valid bits and the sequence of ``fp_sincos`` and drops the operations in flight.
The data registers are not reset. They are clocked through ``cal_clock_gate``, enabled by
the valid bit of the stage in front of them (``busy`` for ``fp_sincos``), with the enable
forced high during ``rst`` and the test enable on ``scan_en``.

.. list-table:: Unit ports besides ``clk``, ``rst`` and ``scan_en``
   :header-rows: 1

   * - Unit
     - Inputs
     - Outputs
   * - ``fp_fma`` (parameter ``TAG_WIDTH``, default 6)
     - ``in_valid``, ``in_op[1:0]``, ``in_a[31:0]``, ``in_b[31:0]``, ``in_c[31:0]``,
       ``in_tag[TAG_WIDTH-1:0]``
     - ``out_valid``, ``out_result[31:0]``, ``out_tag[TAG_WIDTH-1:0]``
   * - ``fp_sincos``
     - ``in_valid``, ``in_vector``, ``in_a[31:0]``, ``in_b[31:0]``
     - ``busy``, ``out_valid``, ``out_a[31:0]``, ``out_b[31:0]``
   * - ``fp_recip_seed``
     - ``in_valid``, ``in_a[31:0]``
     - ``out_valid``, ``out_result[31:0]``
   * - ``fp_from_int``
     - ``in_valid``, ``in_value[47:0]``
     - ``out_valid``, ``out_result[31:0]``
   * - ``fp_to_fixed``
     - ``in_valid``, ``in_a[31:0]``, ``in_frac[4:0]``, ``in_msb[4:0]``
     - ``out_valid``, ``out_result[31:0]``
   * - ``fp_misc``
     - ``in_valid``, ``in_op[2:0]``, ``in_a[31:0]``, ``in_b[31:0]``
     - ``out_valid``, ``out_result[31:0]``, ``out_less``, ``out_finite``

.. list-table:: Model functions
   :header-rows: 1

   * - Unit
     - ``model/fp32.py``
   * - ``fp_fma``
     - ``fma(a, b, c, op)``, and ``mul``, ``add``, ``sub`` built on it
   * - ``fp_sincos``
     - ``sincos(a)`` returns (sine, cosine), ``polar(x, y)`` returns (magnitude, angle)
   * - ``fp_recip_seed``
     - ``recip_seed(a)``
   * - ``fp_from_int``
     - ``from_int(value)``, ``from_int_bits(word)``
   * - ``fp_to_fixed``
     - ``to_fixed(a, frac, msb)``, ``to_fixed_bits(a, frac, msb)``
   * - ``fp_misc``
     - ``misc(op, a, b)`` returns (result, less, finite), and ``round_int``, ``less``
