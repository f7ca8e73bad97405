Ballarat-DPD specification
==========================

Ballarat-DPD cancels the distortion of one DAC port of a cable headend
transmitter. It adds a correction built from K third-order basis terms to the
live input, one complex sample per cycle of the DSP clock, and adapts the K
complex coefficients from the observed DAC output. The block is a flat ASAP7
macro clocked at 1.125 GHz, and the chip places four copies of it, one per
port. This document fixes every format, rounding point, latency and timing
rule that the reference model, the RTL and the testbench share. The ports, the
register ring and the register map are in the interface specification.

Clocks, resets and sample numbering
-----------------------------------

The block has two clock domains.

=============  ==========  ==================================================
Clock          Period      Logic
=============  ==========  ==================================================
``clk``        0.889 ns    forward path, alignment, error, correlators,
                           update, capture, DSP half of the crossings
``ring_clk``   4.0 ns      ring node, register file, ring half of the
                           crossings; asynchronous to ``clk``
=============  ==========  ==================================================

The two clocks have no phase or frequency relation, so a command can cross at
any phase of ``clk``. The top-level testbench models this at every speed
grade: each test and seed draws the ``ring_clk`` period from 4.000 ns with a
frequency offset of 0.25% to 1.00% either way, a whole number of ps (3.960 to
3.990 ns or 4.010 to 4.040 ns), and draws again while the period in ps shares
a factor with that of ``clk``, so that the ring edges drift across every ps of
the ``clk`` period within one run. A draw with a common factor of 40 ps (3.960
ns at 0.800 ns) meets only 20 phases, and the commands test then fails because
its commands miss an offset from a window end (run record Runs of commit
b1da30f, section Checks seen failing). The run prints the period in its first
line, and ``+ring_period_ps`` forces one. The offset is far wider than an
oscillator's tolerance, so that one run sweeps the phases; the design's timing
takes none of it, since the crossings are bounded by the DSP period alone.

Each domain has an active-low reset input (``rst_n`` for ``clk``,
``ring_rst_n`` for ``ring_clk``). Each enters a two-flop synchronizer of its
own domain, and every other register of the domain is reset synchronously by
the synchronizer's output. A reset must stay low for at least 12 ns, which is
three ``ring_clk`` periods, so that the other domain always sees it.

Let edge t be the first rising edge of ``clk`` at which ``rst_n`` is sampled
low, and edge E the first at which it is sampled high again. The synchronized
reset falls after edge t + 1 and rises after edge E + 1, so the registers of
the domain take their reset values at edges t + 2 to E + 1. The domain is in
reset at those edges and at no others. Edge E + 2 is the first edge at which
the west and south input registers take a transfer, and this document numbers
the edges of ``clk`` from there: edge 1 is E + 2, edge 2 is E + 3, and so on.
The DSP counter is zero while the domain is in reset and holds k after edge
k. It is 32 bits wide and wraps.

Sample n is the transfer that the west input register takes at edge n + 1, so
sample 0 is the first transfer after the reset ends. A cycle in which
``x_in_valid`` is low enters as sample value zero with its valid flag v(n)
low. Observation j is the transfer that the south input register takes at
edge j + 1, and a cycle in which ``obs_in_valid`` is low enters as zero with
its flag low. Samples and observations with a negative index are zero, with
their flags low.

The ring domain follows the same rule in its own clock. With t and E the first
rising edges of ``ring_clk`` at which ``ring_rst_n`` is sampled low and high,
the ring registers are in reset at edges t + 2 to E + 1, and the ring input
register takes its first word at edge E + 2.

Number formats
--------------

Every value is a two's complement integer. A complex value has an I and a Q
part of the same width.

================================  ====  =================================================
Signal                            Bits  Meaning
================================  ====  =================================================
x(n), live input                  16    I in ``x_in_data[31:16]``, Q in ``[15:0]``
p(n) = I\ :sup:`2` + Q\ :sup:`2`  32    unsigned, exact, at most 2\ :sup:`31`
b_k(n), basis term                12    x(n - a_k) p(n - b_k) / 2\ :sup:`36`, rounded
c_k, coefficient                  14    correction c_k b_k / 2\ :sup:`7` in input LSBs
y(n), corrected output            16    ``y_out_data``, same packing as x
o(j), observation                 16    ``obs_in_data``, same packing as x
e(n), error                       17    observation minus aligned x
h_j, path tap (j = 0 to 3)        8     taps of the observation path estimate
f(n), filtered error              10    sum of conj(h_j) e(n + j) / 2\ :sup:`10`, rounded
G_k(n), correlator product        23    f(n) conj(b_k(n)), exact
A_k, accumulator                  40    saturating sum of G_k
================================  ====  =================================================

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

rhe(v, s) divides the integer v by 2\ :sup:`s` and rounds half to even. With
q = floor(v / 2\ :sup:`s`) and r = v - q 2\ :sup:`s`, the result is q + 1
when r > 2\ :sup:`s-1`, q + (q mod 2) when r = 2\ :sup:`s-1`, and q otherwise.
rhe(v, 0) is v. satW(v) clamps v to the range of a W-bit signed integer,
-2\ :sup:`W-1` to 2\ :sup:`W-1` - 1. Each rounding below rounds the exact
value once, and complex values are rounded and saturated part by part.

Forward path
------------

Terms and correction
~~~~~~~~~~~~~~~~~~~~

For each term k (0 to K - 1) the lags a_k and b_k (0 to 3) pick a delayed
sample and a delayed power::

   p(n)     = xI(n)^2 + xQ(n)^2
   bI_k(n)  = rhe(xI(n - a_k) * p(n - b_k), 36)
   bQ_k(n)  = rhe(xQ(n - a_k) * p(n - b_k), 36)

The product lies between -2\ :sup:`46` and 2\ :sup:`46`, so each term lies
between -1024 and 1024 and needs no saturation. Note that p is kept exact at
32 bits, because a power rounded first would change about 4 in 1,000 term
components (the design review, case R3).

The correction adds every term's product with its coefficient to the input,
scaled by 2\ :sup:`7`, and rounds once::

   SI(n) = 128 xI(n) + sum over k of (cI_k bI_k(n) - cQ_k bQ_k(n))
   SQ(n) = 128 xQ(n) + sum over k of (cI_k bQ_k(n) + cQ_k bI_k(n))
   yI(n) = sat16(rhe(SI(n), 7)),  yQ(n) = sat16(rhe(SQ(n), 7))

``y_out_valid`` carries v(n), and ``y_out_data`` is zero whenever
``y_out_valid`` is low, whatever the terms of an invalid sample hold.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The latency is the number of ``clk`` registers in series from ``x_in`` to
``y_out``, both port registers included. It is 8 for every sample, every K
and every setting, against the specification's bound of 10. A sample taken
from ``x_in`` at edge t can be taken from ``y_out`` at edge t + 8. Register k
holds sample n after edge n + 1 + k.

========  ==================================================================
Register  Work in front of it
========  ==================================================================
0         none (west input register; the sample counts as zero from here
          on when its valid flag is low)
1         I\ :sup:`2` and Q\ :sup:`2` as partial products
2         p(n) exact, into the power delay line (lags 0 to 3)
3         lag select, x(n - a) p(n - b) as partial products for every term
4         sum and rounding to 12 bits: the term, registered once for the
          filter and once for the alignment buffer, and x(n) beside it
5         c_k b_k(n) as partial products for every term
6         carry-save sum over the K terms, 128 x(n) and the rounding constant
7         final addition, half-to-even correction, saturation, zero when
          invalid (output register)
========  ==================================================================

A setting that the logic in front of register k reads applies to sample n
when it is in force after edge n + k, the edge before the sample enters
register k. So lags written at edge C apply from sample C - 3 on, and
coefficients written at edge C apply from sample C - 5 on.

Alignment
---------

The programmed delay D (16 to 511) counts ``clk`` edges from a sample's
capture in the west register to the capture of its observation in the south
register, so the observation of sample n is o(n + D). The alignment buffers
deliver x and the terms of each sample to the error unit and the correlators
in the cycles in which its observation reaches them.

Buffer structure
~~~~~~~~~~~~~~~~

Each of the K + 1 buffers is one 256 by 64 single-port SRAM that holds 512
elements, two to a word. The x buffer stores x(n) (32 bits). A term buffer
stores b_k(n) (24 bits) and v(n) in the spare bits of its word. All buffers
share one write and read schedule, set by the parity of the DSP counter.

Let element m be what the buffer's input register holds after edge m. Sample
n is element n + 5, since the buffers take x and the terms from register 4.

1. The input register is copied into a holding register at every edge.
2. At each even edge 2p + 2, the write data register takes
   {element 2p + 1, element 2p} (high half, low half), the address register
   takes p mod 256 and the write enable is set. The SRAM stores the word at
   edge 2p + 3.
3. At each odd edge 2q + 1, the address register takes (q - O) mod 256 with
   the write enable clear. The SRAM reads at edge 2q + 2 and the read data
   register takes the word r = q - O at edge 2q + 3.
4. At each odd edge, a high register takes the high half of the read data
   register, so that it holds the high element of the previous word.
5. The output register takes, at an even edge, the low half of the read data
   register (even delay) or the high register (odd delay); at an odd edge, the
   high half of the read data register (even delay) or its low half (odd
   delay).

An element entered at edge m leaves the output register after edge m + Δ,
with the word offset O = floor((Δ - 4) / 2). An odd Δ takes one element from
each of two words. Step 3 must read a word at least one write after it was
stored and before it is written again, so O lies between 1 and 256 and Δ
between 6 and 517.

Offsets
~~~~~~~

=================  ============  ====================  =================
Buffer             Δ             O                     At D = 16 / 511
=================  ============  ====================  =================
x                  D - 4         floor((D - 8) / 2)    O = 4 / 251
term k             D + 2         floor((D - 2) / 2)    O = 7 / 254
=================  ============  ====================  =================

The x buffer's output register is the aligned x register of the error unit,
so it holds x(n) after edge n + 1 + D, the edge at which the south register
takes o(n + D). The term buffers' output registers hold b_k(n) after edge
n + 7 + D. One register carries them towards the correlators and the
correlator's own basis register holds b_k(n) after edge n + 9 + D. The largest offset, 254 at D = 511, stays inside the 256 words,
so no delay is made up in registers beyond that one.

Fill rule
~~~~~~~~~

The SRAMs have no reset, so every element that left a buffer is forced to
zero, with its valid flag low, unless it entered the buffer after the last
restart. A restart is the end of a DSP reset (restart edge R = 0) or a
configuration commit (R is the edge at which the commit takes effect). An
element that leaves at edge t is forced to zero when t - Δ ≤ R. The rule
counts edges since the restart, so the wrap of the DSP counter does not affect
it. In sample terms, the aligned x of sample n and its terms are zero, with
the flag low, when n + 5 ≤ R. R and Δ take their new values at the commit edge
itself, so the element that leaves at edge C is already judged by them, and
every element that leaves within Δ edges after a commit is forced to zero.

Error and path filter
---------------------

The error unit forms the error from the aligned x (xa) and the observation,
then filters it with the conjugated, time-reversed path estimate::

   e(n)  = o(n + D) - xa(n)              (17 bits, exact), or 0 when o(n + D) is invalid
   F(n)  = sum over j = 0..3 of conj(h_j) e(n + j)
   FI(n) = sum of (hI_j eI(n + j) + hQ_j eQ(n + j))
   FQ(n) = sum of (hI_j eQ(n + j) - hQ_j eI(n + j))
   f(n)  = sat10(rhe(F(n), 10))

A missing observation adds no error. When the observation of sample n is
invalid, e(n) is zero, so the filtered errors of samples n - 3 to n - 1 take
zero in its place, and sample n itself does not count (section Correlators).
Only the observation's valid flag masks the error. An invalid input sample
enters as zero and its output is zero, so its observation shows what the DAC
sends for zero, and its error is a true one.

Register timing, counted from sample n:

=============  =====================================================
After edge     Holds
=============  =====================================================
n + 1 + D      o(n + D) in the south register, xa(n) beside it
n + 2 + D      e(n)
n + 5 + D      e(n + 3) to e(n) in the error delay line
n + 6 + D      the tap products for F(n), as partial products
n + 7 + D      F(n)
n + 8 + D      f(n)
n + 9 + D      f(n) in each correlator's own register
=============  =====================================================

The taps used for F(n) are the ones in force after edge n + 5 + D.

Adaptation
----------

Correlators
~~~~~~~~~~~

Correlator k multiplies the filtered error by the conjugate of its aligned
term::

   GI_k(n) = fI(n) bI_k(n) + fQ(n) bQ_k(n)
   GQ_k(n) = fQ(n) bI_k(n) - fI(n) bQ_k(n)

Sample n counts when its aligned valid flag (after the fill rule) and the
valid flag of o(n + D) are both set, and the freeze setting in force after
edge n + D + 11 is clear. The product of a counted sample is added at edge
n + D + 12, and nothing is added for a sample that does not count::

   A_k = sat40(A_k + G_k(n))

The accumulator adds, saturates and clears in one cycle. With N at most
65,536 and each part of G at most 2\ :sup:`20` in size, an accumulator never
exceeds 2\ :sup:`36`, so the saturation cannot act from the ports. It stays in
the design as the requirements ask. The correlator's own test
(``make correlator``) drives its inputs beyond the ports' range, with products
of 2\ :sup:`21` for 2\ :sup:`18` samples, and checks each limit in I and in Q,
the hold at it, the way back inward and the restart after a clear.

The reset value of every accumulator is zero in I and in Q. A DSP reset sets
it at each edge in reset, and it stays zero until the first product after the
reset is added, because the reset also sets freeze and only a commit, which
clears the accumulators again, ends it. This reaches no port, so the
accumulator reset check (``make accumulator_reset``) holds each accumulator of
the RTL to it through every run of the testbench.

Windows and coefficient updates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A window ends at the add edge T of its N-th counted sample. At edge T each
hold register takes sat40(A_k + G_k(n)), the accumulator clears to zero and
the sample count restarts. The update unit then steps every coefficient over
a four-cycle pipeline::

   c_k = sat14(c_k - rhe(H_k, s))

The K new coefficients take effect together at edge T + 4. The subtraction is
exact before the saturation, so s = 0 subtracts the whole hold value. A step
that leaves the 16-bit range always saturates the coefficient, so the logic
may clamp the rounded step to 16 bits first without changing a result. The
coefficient is stepped against its accumulator, because the gradient of the
error power with respect to c_k is the correlation of e with conj(b_k).

A window starts again after each window end, DSP reset, commit and
coefficient load. With freeze set, no sample counts, so the accumulators,
the sample count and the coefficients hold, and the correlators' clock gates
stay closed.

Freeze changes only at a commit, and a commit clears the accumulators and
the sample count (section Commands from the ring). So no window spans a
freeze: the products of a window that freeze interrupts are dropped, and the
first window after the commit that clears freeze counts N new samples. An
update whose window ended at T is dropped when the commit that sets freeze
takes effect at C with T < C ≤ T + 4, and applied when C > T + 4.

Commands from the ring
~~~~~~~~~~~~~~~~~~~~~~

Commands reach the DSP domain through a synchronized handshake, so the edge
at which one takes effect depends on the phase of the clocks. The DSP side
records the counter at that edge (the apply edge C) and returns it in
``RESULT_AT``, so that a testbench or firmware can place the command exactly.

The handshake bounds C. Let u be the edge of ``ring_clk`` at which the node
takes the data word of the ``COMMAND`` write. The request toggle changes at
ring edge u + 2. The first stage of the DSP side's two-flop synchronizer takes
it at the first ``clk`` edge after ring edge u + 2 (an edge at the same instant
still takes the old value), the second stage one edge later, the command pulse
one edge after that, and the command applies at the next edge. C is therefore
the fourth ``clk`` edge after ring edge u + 2. With T\ :sub:`ring` = 4.0 ns and
T\ :sub:`clk` = 0.889 ns::

   2 Tring + 3 Tclk  <  time(C) - time(u)  <=  2 Tring + 4 Tclk
   10.667 ns         <  time(C) - time(u)  <=  11.556 ns

The window is one DSP period long, so it holds exactly one ``clk`` edge. Since
8 or 9 ``clk`` edges fall within two ring periods, C is the 12th or 13th
``clk`` edge after the last one at or before ring edge u. The bound counts
ideal flip-flops, as a simulation does. In silicon a first synchronizer stage
that resolves late adds one DSP period, so firmware must allow up to
2 T\ :sub:`ring` + 5 T\ :sub:`clk` (12.445 ns). The bound holds while the DSP
domain is out of reset, sees the ring domain out of reset and has finished the
previous command. ``busy`` ensures the last, except after a ring reset that
met a capture read still waiting for a capture. That read then holds the next
command back until it ends, and the command then applies at the later of its
own C and Cc + 519.

==================  ==================================================================
Command             Effect at apply edge C
==================  ==================================================================
commit              D, step, N, lags, taps and freeze take their ring-side values.
                    Alignment restarts (R = C), the accumulators and sample count
                    clear. The coefficients are not touched.
coefficient load    The coefficients take their ring-side values. The accumulators
                    and sample count clear.
readback            The readback registers take the coefficients as they were
                    before edge C, so a load or update that takes effect at C is
                    not seen.
capture             The capture memories store the aligned x register and the
                    south register as they are after edges C to C + 511.
capture read        One word of a capture memory is read. It waits while a capture
                    is running. ``RESULT_AT`` gives the edge at which the request
                    reached the capture unit, not that of the read.
==================  ==================================================================

A commit or a coefficient load at edge C clears the accumulators at C, and a
product that would be added at C is dropped, so no window ends at C. The
valid flags of a sample are fixed when its terms leave the buffers, five
edges before its add edge. So a sample added at C + 1 to C + 4 left the
buffers before the commit and counts, with the settings it was computed
with, towards the window that starts at C. Note that freeze is read at the
add edge, so a commit that sets freeze stops every add after C. It also
cancels an update whose window ended at an edge T with T < C ≤ T + 4, so the
loaded coefficients win.

The DSP domain answers a commit, load, readback or capture at its apply edge
C, and a capture read at C + 3, or at Cc + 517 when it waited for a capture
that applied at Cc. It answers a command that it refuses at C - 1, or at the
first edge in reset when a DSP reset takes hold at C or while a capture read
is reading. The ring domain takes every answer at ring edge F, the third
``ring_clk`` edge after the answering ``clk`` edge (one at the same instant
does not count), where ``busy`` clears and the results fill.

Capture
-------

A capture stores 512 consecutive aligned x values and observations, taken in
the same cycles, in two SRAMs. Both memories then hold the same 512 input
samples at the programmed delay, whatever D is. Word w of the aligned x memory
holds the aligned x register after edge C + 2w in its low half and after edge
C + 2w + 1 in its high half, and the observation memory holds the south
register the same way. Each half is packed as I in bits [31:16] and Q in bits
[15:0]. Each memory is written every other cycle. A capture clock gate is open
only while a capture or a capture read is active. A capture that is asked for
while one is running is refused. A capture read that applies at C + 1 to
C + 513 waits for the capture, and a capture that applies at C + 514 or
earlier is refused.

Resets of one domain
--------------------

Either reset can be applied alone while the other domain runs. Its domain is
in reset at edges t + 2 to E + 1 of its own clock (section Clocks, resets and
sample numbering), and the table gives what it clears, what it keeps and how
each port behaves. A port takes a transfer at every edge at which the logic
behind it is out of reset and at no edge at which that logic is in reset, so
no port accepts a transfer while the logic behind it is in reset. A transfer
that a port took before the reset took hold is dropped with every other value
in flight.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * -
     - DSP reset alone (``rst_n``, edges of ``clk``)
     - Ring reset alone (``ring_rst_n``, edges of ``ring_clk``)
   * - In reset
     - Edges t + 2 to E + 1.
     - Edges t + 2 to E + 1.
   * - Cleared
     - The active settings (D = 16, s = 0, N = 256, all lags 0, taps zero,
       freeze set), the coefficients, the accumulators, the sample count and
       the update pipeline, the DSP counter, the fill rule (restart R = 0),
       the capture and capture read control, and the valid flag of every
       pipeline stage.
     - The register file, to the values of the interface specification,
       section Register map, with ``RESULT_AT``, ``READBACK_k``,
       ``CAPTURE_LOW``, ``CAPTURE_HIGH`` and ``STATUS`` zero (but for
       ``dsp_in_reset``). The request toggle and ``busy``. The
       forwarding registers, but only at an edge before which
       ``ring_out_frame`` is low.
   * - Kept
     - The DSP half of the command handshake and the result holding
       registers, which the next command writes before the ring domain reads
       them (interface specification, section Handshake across the clock
       domains). The alignment SRAMs, which the fill rule masks, and the data
       registers of the pipelines, which their valid flags mask. The capture
       SRAMs keep their words. A capture that started at edge C and that the
       reset cuts short keeps word w when C + 2w + 1 ≤ t, and every other word
       holds what it held before that capture. The ring domain, which sets
       ``dsp_reset``.
     - The whole DSP domain. Its active settings and coefficients stay, and
       adaptation goes on. Its half of the handshake follows the request
       toggle while it sees the ring domain in reset.
   * - West and south ports
     - Take transfers up to edge t + 1 and again from edge E + 2 (edge 1,
       sample 0 and observation 0). The samples and observations in flight at
       edge t + 2, those taken at t and t + 1 included, are dropped.
     - No change.
   * - East port
     - ``y_out_valid`` is low after edges t + 2 to E + 8. The last sample out
       before the reset is the one taken at edge t - 6, and sample 0 leaves
       after edge E + 9 (edge 8).
     - No change.
   * - Ring in and out
     - No change. ``STATUS`` shows ``dsp_in_reset`` from the second
       ``ring_clk`` edge after ``clk`` edge t + 1 to the second after ``clk``
       edge E + 1, and a ``COMMAND`` write is refused while it is set.
     - The node forwards and serves as usual up to edge t + 1. At edge t + 2
       it sends the data word of a header that left at t + 1, and at every
       edge up to E + 1 before which ``ring_out_frame`` is low its forwarding
       registers take the reset, so ``ring_out_frame`` is low and
       ``ring_out_data`` zero after that edge. Every other word taken from
       edge t + 1 on is dropped (interface specification, section Register
       ring, which also covers a header that arrives where a data word was
       due). The first word is taken at edge E + 2, and only a word with its
       frame bit high is taken as a header.
   * - Commands
     - A command takes effect when the DSP domain is out of reset at its apply
       edge C and at C - 1, even if its request crossed while the domain was
       in reset. Otherwise it is answered as refused. A capture read is also
       refused when the reset takes hold at C + 1 to C + 3, or while it waits
       for a capture.
     - A command that the DSP domain took before it saw the ring reset still
       takes effect at its apply edge, and its answer is lost, so
       ``RESULT_AT`` keeps its reset value. The DSP domain takes no command
       while it sees the ring domain in reset.

After a DSP reset you must commit and load again, and clear ``dsp_reset``. The
interface specification, section Handshake across the clock domains, states how
each handshake restarts.

Saturation status (ECO 1 builds, ID version 2)
----------------------------------------------

Builds with ECO 1 report the two clamps that a step or window too large for
the signal can cause: a coefficient that an update clamps to 14 bits, and a
valid output sample that is saturated to 16 bits. The DSP domain keeps one
sticky flag for each coefficient and one for the output, K + 1 in all, and
every readback carries them into the ring register ``SATURATION`` (interface
specification, section Saturation status). Such a build reads version 2 in
``ID``. Its ports, latency, formats and other registers are those of version
1, and its commands differ only in what a readback carries. A version 1 build
has nothing that this section describes. ECO 1 is built on the 1.125 GHz
grade, and the 1.25 GHz grade stays at version 1.

Events
~~~~~~

==============  ==============  ==========================================  =============
Flag            ``SATURATION``  Event                                       Counting edge
==============  ==============  ==========================================  =============
coefficient k   [k], k < K      an update applies a clamped c_k             T + 4
output          [16]            sample n is valid and saturated in I or Q   n + 9
==============  ==============  ==========================================  =============

An update whose window ended at edge T applies the K stepped coefficients at
edge T + 4 (section Windows and coefficient updates). It clamps coefficient k
when the exact difference c_k - rhe(H_k, s) lies outside -8192 to 8191 in its
I part or its Q part, and that event counts at T + 4. The flag is set from
this range test and never from the value that results, because an update can
reach exactly 8191 or -8192 without a clamp, and a load can set either value.
An update that a load, a commit or a DSP reset drops counts no event, and a
load never counts one.

Sample n is saturated when v(n) is set and rhe(SI(n), 7) or rhe(SQ(n), 7)
lies outside -32768 to 32767 (section Terms and correction). The output
register takes the sample at edge n + 8, and the event counts one edge later,
at edge n + 9, the edge at which the next stage takes the sample from
``y_out``. An invalid sample never counts, whatever its terms hold, and a part
of exactly 0x7FFF or 0x8000 that the rounding reached without saturation is no
event.

The counting edges follow from where the decisions are registered. The range
test of the update's subtraction is registered beside the stepped
coefficient, so flag k is set at the apply edge itself. The saturation
selects of the final addition and the valid flag are registered at edge
n + 8, beside their drivers, and the output flag is set from those registers
at edge n + 9.

An event whose counting edge falls in a DSP reset is dropped.

Flags and readback
~~~~~~~~~~~~~~~~~~

Each flag is set at the counting edge of its event and then holds until a
readback or a DSP reset clears it. A readback (command code 4) that applies at
edge C copies all K + 1 flags, as they were before C, into the DSP domain's
copy and clears them at C, the edge at which it copies the coefficients. An
event that counts at C itself is set after C and is left for the next
readback. The copy of a readback at C therefore holds every event counted at
edges C' to C - 1, where C' is the apply edge of the readback before it, or
edge 1 after a DSP reset. Without a reset, each event is in the copy of
exactly one readback. The first readback after a ring reset also adds the
store to its copy (section Resets below).

The copy crosses to the ring domain with the coefficients, on the same
handshake, and the DSP domain holds it stable until its next readback
(interface specification, section Handshake across the clock domains). The
ring domain takes the answer at ring edge F (section Commands from the ring),
the third ``ring_clk`` edge after ``clk`` edge C. At F the node fills
``READBACK_k`` and ``RESULT_AT``, clears ``busy``, and sets every bit of
``SATURATION`` whose flag the copy holds. Bits that the copy does not hold are
left as they are. In simulation C lies between ring edges u + 2 and u + 3
(section Commands from the ring), so F is ring edge u + 5, where u is the ring
edge that took the data word of the ``COMMAND`` write. In silicon a first
synchronizer stage that resolves late can move F one or two ring periods
later, which ``busy`` shows.

``SATURATION`` takes the copy directly at F, so its K + 1 bits are further
ring-side receivers between the clocks under the crossing scheme (section
Timing exceptions). The DSP domain adds K + 1 flags, K + 1 holding flip-flops
for the copy beside the coefficient holding registers, and K + 1 flip-flops
for the store and one for its mark (section Resets below), all on ungated
leaves of ``clk``. The holding flip-flops have no reset, like the coefficient
holding registers, and the ring domain takes them only in a readback's fill,
after that readback has written them.

The five bits of ``SATURATION`` (at K = 4) join the ring-side receivers of
the two exceptions from ``clk`` to ``ring_clk`` (section Timing exceptions),
which cover 216 endpoints in ECO 1 builds rather than 211, so the sign-off
counts 944 excepted endpoints rather than 934 (run record Release 1.5, ECO 1).
The number of exceptions is unchanged.

``SATURATION`` changes only at ring edges out of ring reset. At edge r a bit is
set when a fill at r sets it. It is cleared when a write to ``SATURATION``
that takes effect at r (its data word taken at r - 1) has a 1 in that bit and
no fill at r sets it, and it holds otherwise. A fill therefore wins over a
clear in the same ``ring_clk`` cycle. A second readback before firmware clears
``SATURATION`` adds its copy to the bits, so no event is lost. A read returns
``SATURATION`` as it was after the edge that took its data word, as for every
register.

Resets
~~~~~~

Each reset can be applied alone while the other domain runs. The table uses
the edges t and E of each domain in its own clock (section Clocks, resets and
sample numbering).

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * -
     - DSP reset alone (``rst_n``, edges of ``clk``)
     - Ring reset alone (``ring_rst_n``, edges of ``ring_clk``)
   * - Flags
     - Cleared at edges t + 2 to E + 1. Events that no readback copied before
       edge t + 2 are dropped, with those whose counting edge falls in the
       reset.
     - Kept, and events go on counting.
   * - Copy
     - Kept. Its holding flip-flops keep their bits, as the coefficient
       holding registers do, because the ring domain can still be taking
       them.
     - Kept.
   * - Store and mark
     - Kept.
     - The store is kept. The mark is set at ``clk`` edges S + 1 to S'
       (below).
   * - ``SATURATION``
     - Unchanged. A readback that took effect before the reset still fills it
       at F with the flags from before the reset. A readback that the reset
       refuses (section Resets of one domain, row Commands) copies and clears
       nothing and leaves it as it was.
     - Cleared at ring edges t + 2 to E + 1, when no write is taken. A fill
       due at edge t + 2 or later is dropped with its answer, because the
       reset clears ``busy``.

A ring reset clears ``SATURATION``, and with it every event that earlier fills
put there, so the DSP domain keeps what the fills carried. Its store holds
K + 1 bits, the OR of the copies of every readback since both domains were
last in reset at the same ``clk`` edge. A readback that applies at C ORs its
copy into the store at C. The store is cleared at each ``clk`` edge at which
the DSP domain is in reset and also sees the ring domain in reset, as at
power-up, where both resets must be low together (interface, section Ports),
and is kept through a reset of either domain alone.

The DSP side sees the ring domain in reset at the ``clk`` edges S + 1 to S',
where S is the second ``clk`` edge after ring edge t + 1 and S' the second
after ring edge E + 1, because its two-flop synchronizer takes the ring's
reset register, which changes at ring edges t + 1 and E + 1 (a ``clk`` edge at
the same instant as the ring edge does not count). The mark is set at those
edges, and a readback that applies at any other edge clears it. A readback
that applies at C while the mark is set after edge C - 1 adds the store to its
copy, so its fill sets again every bit that an earlier fill set.

The DSP side takes no request at edges S + 1 to S', so a readback that it took
before them applies at an edge C ≤ S + 1, and its copy is in the store,
whether its fill was made before the ring reset cleared ``SATURATION`` or was
dropped. So after any sequence of readbacks, DSP resets and ring resets, the
first readback that applies after edge S' reports every event that a fill put
into ``SATURATION``, or that a dropped fill carried, since the store was last
cleared, beside the new ones. A ring reset can thus report an event a second
time, even one that firmware had read and cleared before the reset, and it
never loses one. Without a ring reset no event is reported twice. The store is
only reported, never set into the flags, so it changes nothing else in the DSP
domain.

Floorplan
---------

The forward path runs through the middle of the core from the west input
register towards the east pins. The alignment SRAMs stand in a row along
the south edge with the x buffer eastmost, next to the error unit in the
south-east corner by the observation pins. The correlators sit above that
row, and the update unit and coefficient registers between them and the
correction filter. The capture SRAMs form a facing pair on the north edge,
east of the ring node, which sits between ``ring_in`` and ``ring_out``.
Macros are placed by script from their instance names, on the manufacturing
grid, on the core edge (moved by less than one M4 track so that their pins lie
on the routing tracks).

=======  ==========================================================
Edge     Pins
=======  ==========================================================
west     ``x_in_*`` centred, ``clk`` and ``rst_n`` beside them
east     ``y_out_*`` centred
south    ``obs_in_*`` in the eastern third
north    ``ring_in_*``, ``ring_clk``, ``ring_rst_n`` and ``scan_in`` in
         the western half; ``ring_out_*``, ``scan_en`` and ``scan_out``
         in the eastern half
=======  ==========================================================

Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps,
M5 straps over each SRAM joined to its M4 supply pins, and M7 straps that are
the block's supply pins. M8 and M9 belong to the chip.

Port registers
~~~~~~~~~~~~~~

Every data port has one register, with only buffers and inverters between
it and the pin. Where these registers stand differs between the block and the
derivative K3.

In the block's released layouts, both grades of release 1.4 and ECO 1 on the
1.125 GHz grade, the placer put the output register (``u_filter.y_out_data``
and ``y_out_valid``) with the correction filter, west of the die's middle, and
not in an east column. The block's layouts keep it there, because ECO 1 and
the chip build on them. The floorplan check (``scripts/check_floorplan.py``)
measures each port register from its own core edge and from its pin
(Manhattan, from the register's centre), in um. Run on the final DEFs of the
released layouts of both grades, it gives the following.

=======  =========  ================  ================  ================  ================
Edge     Registers  1.125 GHz grade                     1.25 GHz grade
-------  ---------  ----------------------------------  ----------------------------------
\        \          From the edge     From the pin      From the edge     From the pin
=======  =========  ================  ================  ================  ================
west     32         0.11 to 1.46      1.91 to 15.37     0.11 to 3.56      7.45 to 23.64
east     33         120.85 to 142.40  137.67 to 175.88  37.42 to 90.77    42.70 to 110.48
south    32         0.81 to 13.77     2.98 to 21.77     3.78 to 64.80     5.38 to 71.45
north    33         3.78 to 10.80     6.37 to 20.08     0.54 to 31.05     2.48 to 34.66
=======  =========  ================  ================  ================  ================

The east budget therefore carries the output register's wire. In the
1.125 GHz grade the worst east output path runs from
``u_filter.y_out_data[9]`` through four buffers and inverters to
``y_out_data[9]``, 113.9 um from pin to pin along the path, with +80.8 ps of
slack at SS, and the worst path into the output register has +65.8 ps. Both
figures come from the port path report (``make report_port_paths``) on the
release 1.4 layout, rebuilt byte for byte, with the parasitics of its
sign-off. The 1.25 GHz grade's east outputs have +77.4 ps at SS in the
release 1.4 runs.

The derivative's layout, which nothing built on yet, was renewed after
release 1.6 with every port register in a band along its own edge, so that
the wire of the correction sum lies inside the DSP clock's period, ahead of
the output register, and not inside the east budget. Outline, pins, SRAM
places, spare grid and RTL are those of release 1.6. Before global
placement, ``flow/port_band.tcl`` finds each data port's register by query,
through buffers and inverters from the pin, and fixes it at the free site
nearest its pin within the band (``DPD_PORT_BAND``, 5.0 um, derived in
section Port band of derivative K3). The registers stay fixed from then on,
because without that the timing repair pulled the east registers up to 16 um
back toward the filter. ``make check_floorplan`` holds every port register
of the derivative within the band on the placed design, and the block sets
no band. The check on the final DEFs gives the following.

=======  =========  ================  ================  ================  ================
Edge     Registers  Release 1.6                         Renewed layout
-------  ---------  ----------------------------------  ----------------------------------
\        \          From the edge     From the pin      From the edge     From the pin
=======  =========  ================  ================  ================  ================
west     32         0.11 to 6.64      3.67 to 33.02     0.11              1.83 to 1.96
east     33         43.52 to 97.85    51.80 to 127.94   0.11              1.83 to 1.96
south    32         2.97 to 32.13     6.37 to 38.50     0.00 to 0.54      1.18 to 1.74
north    33         1.35 to 19.71     4.60 to 29.37     0.00 to 0.81      1.18 to 2.01
=======  =========  ================  ================  ================  ================

In the renewed layout the worst east output path runs from
``u_filter.y_out_data[29]`` through three buffers and inverters, 0.7 um from
pin to pin, with +166.9 ps at SS. The worst path into the output register
has +64.0 ps and spans 138.7 um, since the correction sum now crosses the
core inside the DSP clock's period. These figures come from the port path
report on the parasitics of the renewed layout's sign-off (run record of the
renewed layout, ``runs/2026-12-21-k3-port-band.rst``).

Clocking and scan
-----------------

The ``clk`` tree serves 6,748 registers and the seven SRAM clock pins, and
the ``ring_clk`` tree 534 registers from the north edge. Clock gates
(ASAP7 ICG cells, test enable on ``scan_en``) sit on each correlator's
accumulators and on the capture unit. The SRAM clock pins are taken off the
register tree and driven ahead of it, as section SRAM clocks derives. Both
trees are built from LVT buffers, BUFx4 to BUFx12, with BUFx12 at the root, to
these targets.

====================================  ==============================================
Target                                Value
====================================  ==============================================
Skew among the registers of one tree  20 ps at SS, as the tree is built
Skew at the port registers            30 ps at every corner, from the mean arrival
Slew at every clock pin               60 ps at the typical corner
SRAM clock lead                       at least 45 ps at FF (section SRAM clocks)
Insertion to the registers at SS      350 ps for each clock
``ring_clk`` arrival                  matched to ``clk`` at the receivers between
                                      the clocks (section Ring clock latency)
====================================  ==============================================

The skew at the port registers is the largest distance of a port register's
clock arrival from the mean arrival of its clock. The sign-off's clock check
measures it at every corner. The project's port clock report takes the mean
over the port registers alone, and also prints the spread from the earliest to
the latest arrival, which can be up to twice that figure, and holds it to the
same 30 ps.

The insertion target bounds the latency that your chip's tree must allow for
at each copy's clock pins (integration notes, section Clocks and port budgets).

Every register is a mux-D scan cell after the floorplan, and eight chains are
stitched by location after the first global placement, with lengths within
one register of each other. A chain that passes from one clock domain to the
other does so once, through a lockup latch, and no chain ends on a
synchronizer's first stage. Once the clock tree is built, each chain is
ordered again within its segments, because a hop from a register that the
tree reaches early to one that it reaches late needs hold buffers. Walking the
placed order, the next register is the first of the following 24 whose hop
keeps a hold margin of at least -2 ps at FF (the launch register's early
arrival less the capture register's late arrival, plus the pessimism that
their shared tree takes back), or else the best of them. The ends of each
segment, the lockup latch and each synchronizer's pair of stages keep their
places, and every chain keeps its length. This took about 1,000 hold buffers
out of each grade's layout (run record Release runs of commit 0b2b69d).
``scan_out`` is gated by ``scan_en``, and ``scan_en`` is buffered as a tree,
which the layout bounds by half a shift period (section Timing exceptions).
The ASAP7 scan cell has an inverting output only, so each chain inverts once
per cell.

Hold is repaired to a margin of 5 ps at the clock tree and of 12 ps in the
ECO, because a chip's flat timing reads hold inside a block a few ps worse
than the block alone. Every hold repair runs at a margin just under 0, with
the stage's margin added to the clocks' hold uncertainty instead, because at a
margin of 0 or more the repair also pads endpoints that already meet it. The
ECO times the wires that OpenROAD extracts from its DEF, with the platform's
via resistance on every cut layer, and checks its result in both modes
against its margin in a second round, which repairs hold again wherever an
endpoint lacks it. In the release 1.4 runs of commit 4f750c5 (run record
Release 1.4 runs of commit 4f750c5) the sign-off measured +12.7 ps of hold at
FF in both modes and both grades, and the final layouts contain 1,344 hold
buffers in the 1.125 GHz grade and 1,550 in the 1.25 GHz grade, counted as
the cells named ``holdN`` (``reports/vt.txt``).

The test mode covers both the shift and the capture of full scan. The tester
drives both clock pins from one test clock at 10 ns, and changes ``scan_en``
between a load and the capture pulse. Your chip must hold the ``clk`` and
``ring_clk`` pins of each copy within 20 ps of each other in this mode. The
sign-off mode of that name is ``shift``, after the locked limits, and it times
every path of both cycles: ``scan_en`` is an input with half the test period
outside the block, every scan cell's functional and scan input is timed, and
``clk`` and ``ring_clk`` are one synchronous pair. Every path between the two
clocks takes the 20 ps on top of the clocks' own uncertainty, both ways, so
its uncertainty is 47 ps for setup and 28 ps for hold
(``constraints/shift.sdc``).

Ring clock latency
~~~~~~~~~~~~~~~~~~

In capture the ring registers launch into the DSP registers that take the
ring's settings, coefficients and commands, and the DSP registers launch into
the ring registers that take the readback, capture and result words, at the
same test clock edge. The D pins at the ends of these paths are the receivers
between the clocks, 243 on the DSP side and 211 on the ring side. Each must
meet hold with the 20 ps between the clock pins in its uncertainty, so the
two trees must reach the two groups close together at SS and at FF.

The ``ring_clk`` tree is short, because it serves 534 registers beside the
north edge. As built, with no delay in front of it, its mean arrival lies
183.5 ps before that of the ``clk`` tree at SS and 123.8 ps before it at FF
in the 1.125 GHz grade, and 155.6 ps and 113.7 ps before it in the 1.25 GHz
grade, on estimated wires (``4_cts_built_ring_clock.rpt`` of the release 1.4
runs). Release 1.1 had no delay there, and hold at the DSP-side
receivers missed by up to 129 ps at SS and 113 ps at FF (run record Release
sign-off of commit 8066b4b).

Two fixes were weighed. Delay at the D pins would take a chain of hold
buffers at each of the 243 pins, up to 113 ps at FF and more at SS, where each
buffer's delay grows less than the miss, and would also lengthen the
functional crossing paths, whose bound is one DSP period.
Matching the ``ring_clk`` tree's arrival to the ``clk`` tree's removes the
cause at the one net that both trees' difference passes through, and costs
only latency at the ring side, where the 4.0 ns period and the 1.6 ns port
budgets have room. Because the port budgets count from the clock's own mean
arrival, the later tree moves no ring port budget.

The layout therefore puts a chain of buffers between the ``ring_clk`` port
and the root of its tree, and sets it twice.

1. After the clock tree is built, BUFx4 buffers are added on estimated wires
   while the larger offset between the two trees' mean arrivals falls. Each
   offset is taken as a share of the ``clk`` tree's mean at its corner, which
   weighs it against the delay that the corner's data paths scale with.
2. The ECO sets the chain again on extracted wires, in the test mode, by the
   receivers rather than the means. It scores a chain by the hold that the
   receivers of both clocks lack against its 12 ps margin at SS and FF,
   summed. It then takes out the buffer at the root, adds a BUFx4, BUFx3 or
   BUFx2 there, or swaps the root buffer for another of these sizes,
   whichever lowers the score most, until no change lowers it.

The ECO's test-mode hold repair then mends the receivers that still lack
hold, at their D pins, with 40 ps of hold uncertainty between the clocks: the
clocks' own 8 ps, the 20 ps between the pins and the ECO's 12 ps margin.

The chain alone cannot bring both groups to the margin. Each BUFx4 adds
about 24 ps at SS and 14 ps at FF, and the smaller sizes add about the same
ratio (BUFx3 16.3 and 9.3 ps, BUFx2 17.5 and 9.8 ps on the routed 1.125 GHz
layout, run record Test clock budget between clk and ring_clk), while the
``clk`` tree, with more of its delay in wire, changes less between the
corners. The two steps also see different wires. On the extracted wires the
chain that the clock tree stage chose puts the ``ring_clk`` mean 22.6 ps
(1.125 GHz) and 31.0 ps (1.25 GHz) later against the ``clk`` mean at SS than
the estimate did, in the release 1.4 runs.

The release 1.4 runs (run record Release 1.4 runs of commit 4f750c5) gave
these figures, whose report lines are in
``runs/2026-12-21-release-1.4-lines.txt`` and
``runs/2026-12-21-release-1.4-lines-1250.txt``. An offset is the mean
arrival of ``ring_clk`` less that of ``clk``, over every register of each.

==============================================  ==================  ==================
Figure                                          1.125 GHz           1.25 GHz
==============================================  ==================  ==================
Chain after the clock tree                      9 BUFx4             8 BUFx4
Chain after the ECO                             7 BUFx4             6 BUFx4
Offset after the ECO's match, SS / FF           -5.7 / -15.9 ps     +2.1 / -14.0 ps
Hold at FF before the ECO's repair, DSP / ring  -21.5 / +0.9 ps     -21.9 / +3.1 ps
Offset on the sign-off's parasitics, SS / FF    -5.5 / -15.8 ps     +1.8 / -14.1 ps
243 DSP-side receivers, hold SS / FF            +92.5 / +16.2 ps    +95.8 / +16.4 ps
211 ring-side receivers, hold SS / FF           +42.8 / +17.8 ps    +37.2 / +16.4 ps
==============================================  ==================  ==================

The first four rows come from the ring clock reports of the clock tree stage
and the ECO (``5_4_eco_ring_clock.rpt``), the last three from the scan timing
report (``reports/scan_timing.txt``). The hold before the ECO's repair is
the worst of the receivers on each side. Each hold figure is taken with 28 ps
between the clocks, so it is the margin that remains when either pin leads by
the full 20 ps, and after the repair no receiver is under 0 ps. The
smallest receiver margin is +16.2 ps at ``u_update.coefficients[0]`` in the
1.125 GHz grade, and +16.4 ps at ``u_update.coefficients[39]`` and at
``u_cdc.result_at[25]`` in the 1.25 GHz grade. The worst hold of the test
mode, +12.7 ps at FF in both grades, is a scan shift hop inside ``clk``, and
every receiver lies at least 3.5 ps above it. The test mode cuts no hold
between the clocks (section Timing exceptions).

Timing exceptions
~~~~~~~~~~~~~~~~~

Every path between registers of one clock is timed in full, with no
multicycle or false path, in both sign-off modes. The exceptions below bound
the asynchronous resets and the crossings between the clocks in the
functional mode, hold ``scan_en`` low in that mode, and give the path from
``scan_en`` to ``scan_out`` two test periods. Each has its reason in a comment
beside it in the constraints. The sign-off reads the functional and the test
mode constraints (``constraints/func.sdc`` and ``constraints/shift.sdc``).
The layout reads the functional ones through ``constraints/flow.sdc``, which
leaves ``scan_en`` free so that repair sees the shift paths too, and the ECO
also repairs hold with the test mode's constraints. The functional
constraints then drop their case analysis, keep their six path exceptions and
add the two listed under the mode layout, which the ECO takes off for its
test-mode pass. The sign-off never reads the layout constraints.

======  =======================================  =========  ==========================================  ================
Mode    Exception                                Endpoints  Covers                                      Reason
======  =======================================  =========  ==========================================  ================
func    ``set_case_analysis 0`` on ``scan_en``   none       scan enable, held low                       scan mode
func    ``set_max_delay 889`` from ``rst_n``     2          the first stage of each reset               reset bound
        and ``ring_rst_n``                                  synchronizer
func    ``set_false_path -hold`` from the        2          the same                                    reset bound
        resets
func    ``set_max_delay 889``, ``clk`` to        211        ring-side registers behind ``READBACK_k``,  crossing scheme
        ``ring_clk``                                        ``CAPTURE_LOW``, ``CAPTURE_HIGH`` and
                                                            ``RESULT_AT`` (208), the ``refused`` flag,
                                                            two synchronizer first stages
func    ``set_false_path -hold``, ``clk`` to     211        the same                                    crossing scheme
        ``ring_clk``
func    ``set_max_delay 889``, ``ring_clk`` to   244        DSP-side registers that take the ring's     crossing scheme
        ``clk``                                             settings, coefficients and commands
                                                            (241), two synchronizer first stages, the
                                                            scan input that the lockup latch of
                                                            chain 0 drives
func    ``set_false_path -hold``, ``ring_clk``   244        the same                                    crossing scheme
        to ``clk``
shift   ``set_max_delay 10000`` from the resets  2          as in func                                  reset bound
shift   ``set_false_path -hold`` from the        2          as in func                                  reset bound
        resets
shift   ``set_multicycle_path -setup 2`` from    8          the eight ``scan_out`` ports, through       scan enable
        ``scan_en`` to ``scan_out``                         their output gates                          path
shift   ``set_multicycle_path -hold 1``, the     8          the same                                    scan enable
        same                                                                                            path
layout  ``set_false_path`` from ``scan_en`` to   not        the eight ``scan_out`` ports, through       scan enable path
        ``scan_out``                             counted    their output gates
layout  ``set_max_delay 5000`` from              not        every SE pin that ``scan_en`` reaches, in   scan enable tree
        ``scan_en``                              counted    the scan cells and the clock gates
======  =======================================  =========  ==========================================  ================

Every bound ignores clock latency (``-ignore_clock_latency``), so it limits
the delay from the launching clock pin or port to the capturing pin. Each
bound of the two sign-off modes has a hold cut with the same start and end.
The layout's bound on ``scan_en`` has no hold cut.

Scan mode
   ``scan_en`` is held low in functional use, so the scan cells take their
   functional inputs and ``scan_out`` stays low.

Reset bound
   Each reset is asynchronous and enters only a two-flop synchronizer of its
   own domain. Its port is given its own clock at no input delay, so that the
   path has a start, and its wire is bounded by one period of the mode
   (889 ps, or 10 ns in the test mode) with no hold relation. The hold cut
   rests on that structure, which the sign-off's crossing check finds for both
   resets (scheme reset): a reset edge at any time can only be sampled by the
   synchronizer's first stage.

Crossing scheme
   Only synchronized toggles and the data that they qualify pass between the
   clocks (the interface specification, section Handshake across the clock
   domains). The data are held stable from their toggle until the other side
   answers, so they need no hold check. Each crossing path is bounded by one
   DSP period, so that the data settle before the synchronized toggle lets
   the receiving domain take them. Chain 0 passes from ``ring_clk`` to
   ``clk`` through a lockup latch, so its hop into the first ``clk`` cell is
   a crossing of the functional mode too. In the test mode both clocks come
   from one test clock, within 20 ps of each other at the pins, and every
   path between them is timed, hold included, with those 20 ps in its
   uncertainty (section Clocking and scan).

Scan enable path
   ``scan_en`` reaches ``scan_out`` only through the output gates. In the test
   mode the tester changes ``scan_en`` at least one test period before it
   next compares ``scan_out``, so the path has two periods for setup, and hold
   stays at the launching edge. The scan shift test asserts the rule at each
   of its compares, and checks that ``scan_out`` is low while ``scan_en`` is
   low and shows each chain's last bit one period after ``scan_en`` rises.
   In the functional mode ``scan_en`` is constant, so the path carries no
   transition. The layout leaves ``scan_en`` free in that mode and cuts the
   path there.

Scan enable tree
   In the layout's constraints ``scan_en`` has an input delay against each
   clock. Its ``ring_clk`` delay put its tree of 7,289 SE pins under the
   crossing bound of one DSP period, which left the tree about 355 ps once
   the clock tree was built (run record Area of the 1.25 GHz grade against
   the one utilization target). ``scan_en`` changes only between shift
   cycles, so the layout bounds the tree from the port by half a shift
   period instead, which is what the test mode leaves it inside the block.

Each scan port is timed against the clock of the scan cell at its end of the
chain: ``scan_in[0]`` against ``ring_clk``, the other scan inputs and every
``scan_out`` against ``clk``, in both modes. No path from or to a scan port
therefore crosses clocks, and no exception covers one. In the functional mode
``scan_in[0]`` has 2,000 ps outside the block, half the ring period, and the
other scan inputs 444 ps, half the DSP period, because the scan cells' scan
inputs are timed whatever ``scan_en`` holds. In the test mode every port,
``scan_en`` included, has half the test period.

The endpoint counts are the same in both grades. In the release 1.4 runs the
sign-off counts 11 exceptions over 934 excepted endpoints, but it gives no
count for each exception, so the column is derived from the design. Each reset
has one synchronizer first stage. The crossings end at the receivers between
the clocks that the scan timing report of the same runs counts: 211 on the
ring side, and 243 on the DSP side with the scan input behind the lockup
latch. The scan enable path ends at the eight ``scan_out`` ports. The
sign-off's 11 are the 10 path exceptions of the two modes and the case
analysis of the functional mode, which it counts as an exception with no
endpoints. Its 934 excepted endpoints are the sum of the column (914 in the
functional mode and 20 in the test mode), which counts an endpoint once for
each exception that covers it. No run counts the endpoints of the layout's two
exceptions. Release 1.1 had 11 exceptions over 1,161 endpoints, 243 of them
under the hold cut into the DSP-side receivers that the test mode no longer
needs (run record Release sign-off of commit 8066b4b).


Derived sizes and margins
-------------------------

Outline
~~~~~~~

Utilization counts standard cells, taps and SRAMs over the core area,
measured after the scan cells replace the registers at global placement. The
core area is therefore derived from the first synthesis as the SRAM area plus
the synthesized logic, with every register counted at the area of the scan
cell, plus the taps, over 0.54. The core is a rectangle near 1.6:1, with
its height a whole number of 0.27 um rows.

At K = 4 the synthesis of the RTL at its freeze gave these figures:

=========================================  ==================
SRAMs (7 of 16.72 by 42.0 um)              4,915.7 um\ :sup:`2`
Logic, registers at the scan cell's area   7,634.3 um\ :sup:`2`
Taps (4,877)                               142.2 um\ :sup:`2`
Sum over 0.54                              23,504 um\ :sup:`2`
Core                                       193.48 by 121.50 um
Die, with a 1.08 um margin                 195.64 by 123.66 um
=========================================  ==================

The core is fixed at these sizes from RTL freeze on, so that the outline
that the chip places does not move. ``flow/core_size.tcl`` keeps this core,
recomputes the figures from the current netlist and gives the utilization
that they plan. The fixes of the second review (the design review, cases
R11 and R14) changed the logic after the freeze, and their netlist planned
53.79% of the same core (run record Review fixes, hold margin and full
sign-off). Repair, the clock tree and hold buffers come on top.

Both speed grades share this core and are held to the same 54 +- 2 points,
after placement (``make check_floorplan``) and after routing (the outline
report, ``make report_outline``). Synthesis at 800 ps gives more logic, so
the 1.25 GHz grade's scan-swapped netlist already fills 54.91% of the core
before the layout adds anything (run record Area of the 1.25 GHz grade
against the one utilization target). That grade places at a density of 70%,
because at 60% its global routes used only 19% of the tracks. The 1.125 GHz
grade keeps 60%, where its setup margin is larger. In the release 1.4 runs
(run record Release 1.4 runs of commit 4f750c5) the 1.125 GHz grade placed
at 54.62% and routed at 55.13%, and the 1.25 GHz grade placed at 55.72% and
routed at 56.56%, 0.56 points over the band. Both placed figures are those
of ``make check_floorplan`` on the release builds. The 1.25 GHz grade's
utilization after routing is not met, and it stands in ``tb/pending`` as the
project row ``outline_ballarat_dpd_1250``, with the figure that the row
accepts, after the three attempts that the area record describes.

Outline of derivative K3
~~~~~~~~~~~~~~~~~~~~~~~~

The derivative K3 (``ballarat_dpd_k3``) has a core of its own, derived by the
rule above from its first synthesis at 889 ps (K = 3 with the saturation
status of ECO 1) and fixed from then on, because its RTL is frozen from the
start. Its spare cells are inserted in layout, after the netlist, so the
derivation adds them to the netlist's cells. A grid of 7 by 4 points at most
28 um apart over this core holds 24 ``clk`` groups of 14 cells, once the
points that fall on the SRAMs and their channels are moved or dropped, and
one ring group of 32 cells stands at the ring node. Both counts include the
tie cells.

=========================================  ==================
Cells and registers of the netlist          40,606 and 6,164
SRAMs (6 of 16.72 by 42.0 um)              4,213.4 um\ :sup:`2`
Logic, registers at the scan cell's area   6,202.8 um\ :sup:`2`
Spare cells (368)                          47.4 um\ :sup:`2`
Taps (4,338)                               126.5 um\ :sup:`2`
Sum over 0.54                              19,611 um\ :sup:`2`
Core, 412 rows                             176.31 by 111.24 um
Die, with a 1.08 um margin                 178.47 by 113.40 um
=========================================  ==================

The core is 1.585:1, and the die of 20,239 um\ :sup:`2` is 16.3% smaller
than the block's. ``make LEVEL=ballarat_dpd_k3`` builds the derivative with
this core, which ``flow/core_size.tcl`` keeps while it recomputes the
figures from the current netlist. The south row holds two facing pairs with
18 um channels, terms 0 and 1 in the west and term 2 with the x buffer in
the east, so the x buffer stays eastmost by the error unit and the
observation pins. The capture pair stands on the north edge east of the ring
node, and the pins keep the block's edges and order. The derivative is held
to the same 54 +- 2 points after placement and after routing.

The figures are those that ``flow/core_size.tcl`` wrote into
``build/k3/flow/core_size.mk`` in the release 1.6 run from a clean checkout
of commit c47eacc (run record Release 1.6), from the derivative's netlist:

.. code-block:: text

   # cells 40606, registers 6164, logic 6202.8 um2 with scan registers, SRAMs 4213.4 um2, taps 4338 (126.5 um2)
   # spare cells 368, 47.4 um2
   # derived core 176.310 x 111.240 um, frozen core 176.310 x 111.240 um = 19612.7 um2, aspect 1.585, utilization 54.00%

The renewed layout keeps this core and die.

Port band of derivative K3
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port register of the derivative is fixed within 5.0 um of its own core
edge. A register at the west or east edge stands in a row beside its pin,
with the row's end cap (0.108 um) between it and the edge, so its far side
lies one register width (``SDFHx1``, 1.35 um) plus the end cap, 1.46 um, from
the edge. At the north and south edges up to 33 registers of 1.35 um need
44.6 um of row, while their pins span 19 um (33 at a pitch of 0.576 um), so
they stack up to three rows (0.81 um) in from the edge. A band of 5.0 um
leaves about 3.5 um beyond the deepest register for the end caps and taps
of those rows, and keeps the wire from each register to
its pin under about 5 um.

Released databases
~~~~~~~~~~~~~~~~~~

A released level's final DEF is the database that the chip integrates and
that a later ECO starts from, so every script that later work shares with a
released level must rebuild that DEF byte for byte. ``flow/released_defs.tsv``
pins the final DEF of each level by its full sha256, with the run that made
it and a status. Only a row with the status ``released`` can match. A
``superseded`` row keeps the hash of a database that a later layout of the
same level replaced, and a ``planned`` row holds the place of one that is
not built yet. A level has one released row at most.

``make check_release_def`` hashes a level's final DEF and stops when it
differs from the level's released row, when it equals a superseded row, and
when the level has no released row. The level is named by its sign-off
configuration, and you can name another level and file with
``RELEASE_LEVEL`` and ``RELEASE_DEF``. The check runs at three points:

- ``make signoff`` runs it on the final DEF of every level that it builds,
  before that level's sign-off: the grade, ECO 1 once its stage has run, and
  the derivative.
- An ECO runs it on its start before anything else. The level of the start
  is a make variable of the ECO (``ECO1_START_LEVEL``, the 1.125 GHz grade),
  so ECO 2 names the derivative there.
- ``make handoff`` runs it on the DEF of the shipped layout before it reads
  the sign-off run or writes any view.

=====================  =======================================================  ===========================
Level                  Final DEF that is checked                                Row in the table
=====================  =======================================================  ===========================
``ballarat_dpd``       ``build/flow/results/final/ballarat_dpd.def``            released, release 1.4
                       (``RELEASE_DEF``, and ``ECO1_START_DEF`` for ECO 1)
``ballarat_dpd_1250``  ``build/grade1250/flow/results/final/ballarat_dpd.def``  released, release 1.4
                       (``RELEASE_DEF`` with ``GRADE=1250``)
``ballarat_dpd_eco1``  ``build/eco1/flow/results/final/ballarat_dpd.def``       released, release 1.6
                       (``ECO1_DEF``)
``ballarat_dpd_k3``    ``build/k3/flow/results/final/ballarat_dpd_k3.def``      released, the renewed
                       (``RELEASE_DEF`` with ``LEVEL=ballarat_dpd_k3``, which   layout (commit 74ca68e),
                       equals ``K3_DEF``)                                       release 1.6 superseded
=====================  =======================================================  ===========================

The hand-off checks the same file, as the DEF beside the shipped GDS
(``HANDOFF_FINAL``). The derivative's renewed layout, with its port
registers at their edges, replaces the layout of release 1.6, which ECO 2
must not start from. Its row is released with the hash of the final DEF of
``make LEVEL=ballarat_dpd_k3 signoff`` at commit 74ca68e, and release 1.6's
hash stays as the superseded row, so a rebuild that gives release 1.6's
layout again stops the check with that row named.

SRAMs and channels
~~~~~~~~~~~~~~~~~~

Each SRAM is 16.72 um wide and 42.0 um high (702 um\ :sup:`2`; the seven
of K = 4 take 4,916 um\ :sup:`2`), with all its pins on the left edge on M4.
The five alignment SRAMs stand along the south edge. Four form two facing
pairs, one mirrored (MY) and one not (R0), with the pins of each pair in a
shared channel of 18 um, and the x buffer is the eastmost. The fifth faces
west into the logic. A channel of at least 14 um keeps taps in its rows. The
two capture SRAMs form a facing pair on the north edge, east of the ring
node.

Port budgets
~~~~~~~~~~~~

Every data port is registered with no logic between the pin and the
register. The block's output register stands with the filter, so the east
budget inside the block also carries its wire to the pins, while the
derivative's port registers stand at their edges (section Floorplan, Port
registers). Budgets count from the clock arrival at a reference register,
which the sign-off's constraint procedure (``at_mean_arrival``) picks in each
timing session: of every rising-edge register of the clock, SRAMs and clock
gates left out, the one whose arrival lies nearest the mean arrival of them
all. The sign-off times one corner a session, so it picks at each corner.

=====================  =========  ========================================
Ports                  Outside    Left inside the block at 0.889 ns
=====================  =========  ========================================
``x_in_*`` (west)      400 ps     489 ps less 27 ps of uncertainty
``obs_in_*`` (south)   445 ps     444 ps less 27 ps of uncertainty
``y_out_*`` (east)     578 ps     311 ps less 27 ps of uncertainty, for
                                  clock to output, the wire and the pin
``ring_*``             1.6 ns     2.4 ns of the 4.0 ns ring period
=====================  =========  ========================================

The 1.25 GHz grade keeps each port's share of the period at 800 ps: 360 ps
outside at the west inputs, 400 ps at the south inputs and 520 ps at the east
outputs, and the same ring budgets. Both grades read the same two constraint
files, which take the DSP period and these three budgets in ps from the
variables that each grade's sign-off configuration sets for its modes
(``DPD_CLK_PERIOD_PS``, ``DPD_WEST_BUDGET_PS``, ``DPD_SOUTH_BUDGET_PS``,
``DPD_EAST_BUDGET_PS``, and ``DPD_SHIFT_PERIOD_PS`` for the test mode and the
layout's bound on ``scan_en``). Every bound of one DSP period in section
Timing exceptions is then 800 ps, and every budget of half a DSP period 400
ps. The constraints stop when a variable is missing.

Accumulator loop
~~~~~~~~~~~~~~~~

The accumulator loop is one register: 40-bit addition, saturation and the
clear multiplexer. At SS with 5% derates, the 889 ps period less 27 ps of
uncertainty, the register's clock to output and its setup time leaves about
750 ps for the loop, so the adder is a parallel-prefix adder and the
saturation decision comes from its carries. SLVT cells may be used there.

SRAM clocks
~~~~~~~~~~~

The SRAM clock pins are clocked at least 45 ps ahead of the registers that
drive their inputs at FF (about 75 ps at SS), so that the SRAM's 50 ps hold
time needs no delay cells. The lead is taken from the setup time of every
path into an SRAM, which can spare it because every SRAM input comes from a
register.

With ideal clocks, before any lead was built, the worst setup slack into an
SRAM was +595.0 ps at SS (run record First placement at K = 4). With the
leads built, 109 to 160 ps at SS ahead of the mean clock of the driving
registers, it was +440.1 ps at SS on estimated wires (run record Clock trees
at K = 4, section After the fixes) and +478.6 ps at SS on extracted wires
after the ECO (run record Routing, ECO and GDS at K = 4). The paths into the
SRAMs are therefore far from setting the clock. These figures rest on the
SRAM's typical-only timing view with its 10% derate, so they are estimates.
The layout's own timing report after the ECO gives them as a class
(``into_sram``), +460.8 ps at SS in the 1.125 GHz grade and +384.1 ps in the
1.25 GHz grade, in the release 1.4 runs (``5_4_eco_setup_slow.rpt``).

Derivative K3
-------------

The derivative K3 serves a lower-cost port of the headend that needs only
three basis terms. It is the block at K = 3 with the saturation status of
ECO 1 built in, hardened as a macro of its own in a smaller outline, with
spare cells designed in so that later fixes can be made in metal only. Its
RTL, model and testbench are the released ones with ECO 1's patch applied to
a copy, K set to 3 and the top module renamed (``make k3_source``, into
``build/k3/source``). The released ``rtl/``, ``model/``, ``tb/`` and ``eco/``
stay as they are.

Everything in this document holds for the derivative with K = 3, including
section Saturation status, apart from what the table lists. Clocks, modes,
ports, pin edges and pin order, port budgets, latency, formats, commands and
the rules of the scan chains are those of the block.

======================  =======================  =======================  ==========================
Item                    Block, release 1.4       ECO 1, release 1.5       Derivative K3
======================  =======================  =======================  ==========================
Top module and macro    ``ballarat_dpd``         ``ballarat_dpd``         ``ballarat_dpd_k3``
Terms K                 4                        4                        3
``ID``                  0xBA11_0104              0xBA11_0204              0xBA11_0203
``SATURATION`` bits     none                     [3:0] and [16]           [2:0] and [16]
Sticky flags            none                     5                        4
SRAMs                   7                        7                        6
40-bit accumulators     8                        8                        6
Outline                 section Outline          section Outline          section Outline of
                                                                          derivative K3
Spare cells             none                     none                     section Spare cells of
                                                                          derivative K3
Port registers          where the placer put     as the block             fixed within 5.0 um of
                        them, the output                                  their own core edge
                        register by the filter                            (renewed layout)
======================  =======================  =======================  ==========================

Every view of the derivative (GDS, LEF, Liberty models, netlist) carries the
name ``ballarat_dpd_k3``, so a chip can carry the block and the derivative
side by side and bind each instance to its own views.

Renewed layout
~~~~~~~~~~~~~~

The derivative's layout of release 1.6 placed its port registers as the
block does, with the output register 43.5 to 97.9 um from the east core edge.
Its layout was renewed before ECO 2 with every port register fixed in a band
along its own edge before global placement (section Floorplan, Port
registers, and section Port band of derivative K3). Outline, pins, SRAM
places, spare grid and RTL are unchanged. The floorplan check holds each port
register within the band, and the renewed layout's final DEF is the
derivative's released database (section Released databases), from which
ECO 2 starts.

Memories and loops
~~~~~~~~~~~~~~~~~~

The six SRAMs are the three term buffers and the x buffer, which stand in the
south row with the x buffer eastmost, and the two capture memories on the
north edge. Their outline and places are derived in section Derived sizes and
margins, Outline of derivative K3. The three correlators hold six
accumulators, so the accumulator loop report covers 240 data pins (three
correlators, I and Q, 40 bits each) rather than 320. The block's worst setup
path runs from the lag registers into a basis term's partial products and
does not depend on K, so the derivative's setup is closed on its own layout.

Spare cells of derivative K3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Spare cells serve no function until a fix needs them. They stand in small
groups over the standard-cell area, none over an SRAM or in an SRAM's pin
channel, and each group is placed at its point and then fixed. The ``clk``
groups stand on a regular grid, so that every point of the standard-cell area
lies within about 20 um of one. The ring domain has a group of its own at the
ring node (``u_ring``) on the north edge, sized for a ring-side change as
large as ECO 1's (5 flip-flops and 21 gates). The number of groups and their
area are derived in section Derived sizes and margins, Outline of derivative
K3.

============  =====  ==============================================================
Domain        Vt     Cells of one group
============  =====  ==============================================================
``clk``       LVT    2 SDFHx1, 2 NAND2x1, 2 NOR2x1, INVx1, INVx2, BUFx2, XOR2x2,
                     AOI22x1, OAI22x1, and TIELOx1 tie cells
``ring_clk``  RVT    6 SDFHx1, 4 NAND2x1, 4 NOR2x1, 3 INVx1, 2 INVx2, 2 BUFx2,
                     2 XOR2x2, 2 AOI22x1, 2 OAI22x1, and TIELOx1 tie cells
============  =====  ==============================================================

The flip-flops are the block's own scan cell, and each group is in the Vt of
its domain. Every input of a spare cell is tied low through a tie cell of its
group, and every output is open. A spare flip-flop takes its clock from an
ungated leaf of its own clock (for the ring group, the ``ring_clk`` tree that
is matched to ``clk``), so that a fix needs no new clock wiring, and its scan
input and scan enable are tied low. Spare flip-flops are never stitched into
the chains. Full scan covers every functional register, and a spare flip-flop
joins a chain only when a fix puts it to use.

Every spare cell is named ``spare_*``, with its domain and group in the name.
The spares are inserted after the scan stitch at global placement, so that
the stitch never sees them. The gates and tie cells are kept from every later
stage, with no repair, resizing or removal. The flip-flops are not kept so,
because the clock tree builder must connect them, and a check after the clock
tree, the repair and the ECO stage shows each one with its master, place and
clock leaf. The floorplan and scan check counts the spares as a group of their
own, apart from the chains. The sign-off configuration lists nothing for the
spares, because a cell that feeds nothing makes no output for the structure
check and no compare point for equivalence, and an entry that matches nothing
fails.

Verification of derivative K3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative is signed off on its own, with ``signoff/ballarat_dpd_k3.toml``
and the block's limits with a cell ceiling of its own. Its bench is the
testbench of the patched copy at K = 3, with the runs of ECO 1's bench, and
the project's four-state, two-block ring, port reset and correlator tests run
on its sources (``make k3_scripts_rtl``). The ring test expects ``ID`` version
2 with 3 terms. The bench measured a latency of 8 cycles in every run and 1.0
sample per cycle in the workload, and its coverage and mutant runs passed
(run record Bench, coverage and mutants of derivative K3).

Clip hold (ECO 2 builds, ID version 3)
--------------------------------------

A step that is too large for the signal can drive the coefficients until the
corrected output clips, and by the time you read ``SATURATION`` several more
updates can have made it worse. ECO 2 lets the hardware stop the coefficient
updates at the first clipped output sample, until you have acted. It is built
on the derivative K3 alone, in metal only, from the derivative's spare cells,
and such a build reads 0xBA11_0303 in ``ID`` (version 3, K = 3). Its sources
are the derivative's with ``eco/clip_hold.patch`` applied after
``eco/saturation.patch`` (``make eco2_source``, into ``build/k3_eco2/source``).

The ring register ``FREEZE`` gains bit [1], ``clip_hold`` (interface
specification, section Clip hold). A commit carries it into the DSP domain
with bit [0]. While the active ``clip_hold`` is clear, the block behaves
exactly as a version 2 build, and firmware written for version 2 never sets
the bit. Ports, latency, throughput, formats, the commands and the other
registers are those of version 2.

Held state
~~~~~~~~~~

Three values make the clip hold.

====================  ========  ==========================  ==============================================
Value                 Domain    Reset                       Changes
====================  ========  ==========================  ==============================================
``FREEZE`` [1]        ring      cleared by a ring reset     written like ``FREEZE`` [0]
active ``clip_hold``  DSP       cleared by a DSP reset      takes ``FREEZE`` [1] at a commit's apply edge
held state            DSP       cleared by a DSP reset      set by a clipped output sample while the
                                                            active ``clip_hold`` is set; cleared at the
                                                            apply edge of a commit or a coefficient load
====================  ========  ==========================  ==============================================

The held state is set at edge H = n + 9 when sample n is clipped, as section
Saturation status defines it (v(n) set, and rhe(SI(n), 7) or rhe(SQ(n), 7)
outside -32768 to 32767), and the active ``clip_hold`` is set after edge
H - 1. H is the counting edge at which the same sample sets ECO 1's output flag.
The flag and the held state share that event and nothing else. A readback
clears the flag and leaves the held state, because you may read back for other
reasons while the output still clips, and the store that the first readback
after a ring reset adds to its copy (section Saturation status, Resets) goes
into that copy alone and never sets the held state. A coefficient clamp sets
its own flag and never the held state.

A commit or a coefficient load that applies at edge C clears the held state
at C. These are the two ways to correct the adaptation: a smaller step, or
coefficients that you restore. The clear wins over a clip that counts at C
itself, and a clip that counts at C + 1 or later is judged by the active
``clip_hold`` that a commit loaded at C. So a commit that clears
``FREEZE`` [1] ends the hold for good, and a commit or load that leaves the
output clipping is followed by a new hold at the next clip.

Updates while held
~~~~~~~~~~~~~~~~~~

A window that ends at edge T starts its update only when the held state is
clear after edge T - 1. Otherwise the window ends as usual: the hold registers
take the totals at T, the accumulators clear and the sample count restarts,
but no coefficient changes at T + 4. No window spans the hold, and the rules
of freeze are unchanged. For a clip that sets the held state at edge H:

==================  =========================================================================
Window end          Outcome
==================  =========================================================================
T ≤ H               The update starts at T and applies at T + 4. This holds for a clip at T
                    itself and for clips at T + 1 to T + 3, while the update is in its
                    pipeline. A commit, a load or a DSP reset drops it as before.
T > H               No update starts at T, unless a commit or load has cleared the held
                    state at an edge from H + 1 to T - 1.
==================  =========================================================================

Apart from the update's start, the held state changes nothing: the forward
path, the capture, the readback and the saturation flags run as in version 2.
No register shows the held state. A set ``SATURATION`` [16] while
``clip_hold`` is active tells you that the updates have been held since that
clip, unless a commit or load applied at or after that clip's counting edge.

Edges that meet
~~~~~~~~~~~~~~~

The table gives the held state after edge E for a clip that counts at edge H
and each event at edge E. A clip at an edge in DSP reset counts no event
(section Saturation status).

=======================  ====================================================================
Event at E               Held state after E
=======================  ====================================================================
window end (E = T)       Set when H ≤ T. The update of this window starts when H ≥ T.
commit                   Clear for H ≤ E. From H = E + 1 on, set when the committed
                         ``FREEZE`` [1] is 1.
coefficient load         Clear for H ≤ E. From H = E + 1 on, set again when the active
                         ``clip_hold`` is set.
readback                 As without the readback, which neither sets nor clears it.
capture, capture read    Unchanged.
DSP reset (E in reset)   Clear, with the active ``clip_hold``.
ring reset               Unchanged. The DSP domain keeps the active ``clip_hold``.
=======================  ====================================================================

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * -
     - DSP reset alone (``rst_n``, edges of ``clk``)
     - Ring reset alone (``ring_rst_n``, edges of ``ring_clk``)
   * - ``FREEZE`` [1]
     - Kept, so the first commit after the reset carries it again.
     - Cleared at ring edges t + 2 to E + 1, so ``FREEZE`` reads 1 (freeze set,
       ``clip_hold`` clear) after the reset, as in version 2.
   * - Active ``clip_hold``
     - Cleared at edges t + 2 to E + 1.
     - Kept. A clip after the reset sets the held state as before.
   * - Held state
     - Cleared at edges t + 2 to E + 1.
     - Kept, and set and cleared as before.

A DSP reset also sets freeze, and while freeze is set no sample counts and no
window ends. Only a commit ends freeze, and at its apply edge it loads the
active ``clip_hold`` and clears the held state. The reset values of the two
DSP-side values therefore cannot show at the ports: freeze hides them. A
design that kept them through a DSP reset would pass every test, so the
bench does not test that. It tests a ring reset alone in mid-traffic instead,
after which the active ``clip_hold`` must still hold the updates at the next
clip, and which the ports show.

Logic
~~~~~

The change is three flip-flops and a few gates, each next to the logic that it
joins, so that it can be made from the derivative's spare cells in metal only.

========================  ========  ==============================================================
Flip-flop                 Clock     Inputs
========================  ========  ==============================================================
``u_ring.clip_hold``      ring_clk  the ring's write data bit [1], under the enable and reset of
                                    ``FREEZE`` [0]; read into bit [1] of ``FREEZE``'s read data
``u_cdc.clip_hold``       clk       ``u_ring.clip_hold`` at the commit pulse, beside the other
                                    carried values; cleared by the DSP reset
``u_update.held``         clk       the output flag's set term (``u_filter.clipped``) and the
                                    active ``clip_hold``, cleared by the commit or load pulse and
                                    the DSP reset
========================  ========  ==============================================================

One gate blocks the start of the update pipeline (``stage_valid[0]``) while
``u_update.held`` is set, and the version change turns ``ID`` bit [8] from 0
to 1. ``u_ring.clip_hold`` is a carried value under the qualified crossing
scheme, with the same reason as the others (section Timing exceptions,
Crossing scheme). The clock-to-clock exceptions of the constraints already
cover its path, so the constraints are unchanged, and ``u_cdc.clip_hold``
adds one receiver to each of the two exceptions from ``ring_clk`` to ``clk``.

Verification of ECO 2
~~~~~~~~~~~~~~~~~~~~~

ECO 2 is signed off with ``signoff/ballarat_dpd_k3_eco2.toml`` and the
derivative's limits. Its bench is the derivative's bench with both patches,
whose runs ``test=lags`` and ``test=ring`` go on with the clip hold test
(``+then=clip_hold``): ``ID`` and ``FREEZE`` [1], writes while busy, clipping
that stops and clipping that goes on, readbacks, commits and loads that end
the hold, a commit that clears ``clip_hold``, clamps, clips aimed from two
edges before to two edges after a window end and from one edge before to one
edge after the apply edge of a commit, a load and a readback, and each reset
alone in mid-traffic with an access in the first cycle after it. The model
predicts every output and register that the bench compares. The ten clip
hold faults of the configuration (tests/cases/faults/clip_hold) each fail the
bench.
