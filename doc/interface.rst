Ballarat-DPD interface
======================

Ballarat-DPD takes the live input on its west edge and drives the corrected
output on its east edge, one complex sample per ``clk`` cycle, and takes the
observed DAC output on its south edge. You set it up and send it commands
through a register ring on its north edge, which runs on ``ring_clk``. The
formats and the cycle timing of the signal path are in the specification.

Ports
-----

==================  ===  =====  ============  ==================================================
Port                Dir  Width  Clock         Use
==================  ===  =====  ============  ==================================================
``clk``             in   1                    DSP clock, 1.125 GHz
``rst_n``           in   1      async         DSP reset, active low
``x_in_data``       in   32     ``clk``       live input, I [31:16], Q [15:0]
``x_in_valid``      in   1      ``clk``       live input valid
``y_out_data``      out  32     ``clk``       corrected output
``y_out_valid``     out  1      ``clk``       corrected output valid
``obs_in_data``     in   32     ``clk``       gain-normalized observation
``obs_in_valid``    in   1      ``clk``       observation valid
``ring_clk``        in   1                    ring clock, 250 MHz
``ring_rst_n``      in   1      async         ring reset, active low
``ring_in_data``    in   32     ``ring_clk``  ring word in
``ring_in_frame``   in   1      ``ring_clk``  high on a header word
``ring_out_data``   out  32     ``ring_clk``  ring word out
``ring_out_frame``  out  1      ``ring_clk``  high on a header word
``scan_en``         in   1                    scan shift enable
``scan_in``         in   8                    scan chain inputs
``scan_out``        out  8                    scan chain outputs, low unless ``scan_en`` is high
==================  ===  =====  ============  ==================================================

Every input is registered at its own edge of the block, and every output comes
straight from a register. A transfer on ``x_in`` or ``obs_in`` is a cycle with
its valid high. There is no back-pressure. Both resets must stay low for at
least 12 ns. At power-up, hold both low together for at least 12 ns while
both clocks run, so that the saturation store starts empty.

Register ring
-------------

The four blocks of a chip sit in one ring, each node's ``ring_out`` driving
the next node's ``ring_in``. The ring carries frames of two words, a header
and a data word. ``ring_*_frame`` is high on the header only, and the data
word always follows it in the next cycle. A word with the frame bit low that
does not follow a header is idle. A node forwards every word one
``ring_clk`` cycle later: a word taken from ``ring_in`` at edge t is driven
on ``ring_out`` after edge t + 1.

Header
~~~~~~

=========  ===========  ===============================================
Bits       Field        Meaning
=========  ===========  ===============================================
31         write        1 for a write, 0 for a read
30:28      reserved     forwarded unchanged
27:24      hop          the node that sees 0 here serves the frame
23:8       reserved     forwarded unchanged
7:0        address      register address
=========  ===========  ===============================================

Every node forwards the header with the hop count decremented by one, modulo
16, so identical blocks need no address strap: the controller sends hop
count i to reach the i-th block after it. A node serves only a frame whose
hop count is 0 on arrival. For a write it writes the data word into the
addressed register at edge t + 1, where t is the edge that took the data word,
and forwards the data word unchanged. For a read it forwards, in place of the
data word, the addressed register as it was after edge t. Every register that
the ring reads lives in the ring domain, so a frame never waits.

A word with its frame bit high is always taken as a header, even where a data
word was due. After a ring reset, a node takes a word as a header only when
its frame bit is high, so a data word that arrives first, with its header
lost, is idle and is forwarded unchanged.

When a ring reset takes effect, a node finishes the frame whose header it has
already sent. Let r be the first edge at which the node's registers are in
reset, which is the second edge after ``ring_rst_n`` is sampled low. The
register file is reset at r. The forwarding registers (the input register,
the output register and the frame flag) are reset only at an edge before
which ``ring_out_frame`` is low, and at an edge before which it is high they
forward as usual. So the data word that follows a header out of the node
leaves at r, unchanged, or for a read that the node serves, as the addressed
register was after edge r - 1. A header that has not yet left the node is
dropped with its data word, so the next node sees a whole frame or none and
never writes a word that was not sent to it. A header that arrives where the
data word was due is forwarded as a header, so a run of such headers keeps
the node forwarding until a word with the frame bit low has left it.

Register map
------------

Addresses are word addresses. A read of an address that is not listed returns
zero, and a write to it is ignored.

=========  ================  ======  ====================================================
Address    Name              Access  Fields
=========  ================  ======  ====================================================
0x00       ``ID``            R       [31:16] 0xBA11, [15:8] version 1, [7:0] K
0x01       ``STATUS``        R/W1C   [0] busy, [1] refused, [2] dsp_reset,
                                     [3] dsp_in_reset
0x02       ``COMMAND``       W       [2:0] command code, reads zero
0x03       ``RESULT_AT``     R       DSP counter at the last completed command
0x04       ``DELAY``         RW      [8:0] D, 16 to 511
0x05       ``STEP``          RW      [5:0] step s
0x06       ``WINDOW``        RW      [15:0] N - 1, 255 to 65,535
0x07       ``LAGS``          RW      [4k+1:4k] a_k, [4k+3:4k+2] b_k, for k < K
0x08       ``FREEZE``        RW      [0] freeze
0x09       ``TAPS_LOW``      RW      [31:24] hI_0, [23:16] hQ_0, [15:8] hI_1, [7:0] hQ_1
0x0A       ``TAPS_HIGH``     RW      [31:24] hI_2, [23:16] hQ_2, [15:8] hI_3, [7:0] hQ_3
0x0B       ``CAPTURE_ADDR``  RW      [8] memory (0 aligned x, 1 observation), [7:0] word
0x0C       ``CAPTURE_LOW``   R       low half of the word last read
0x0D       ``CAPTURE_HIGH``  R       high half of the word last read
0x10 + k   ``COEF_k``        RW      [29:16] cI_k, [13:0] cQ_k, for k < K
0x18 + k   ``READBACK_k``    R       [29:16] cI_k, [13:0] cQ_k, for k < K
=========  ================  ======  ====================================================

Unused bits read zero and ignore writes. A write whose ``DELAY`` field [8:0]
is below 16 stores 16, one whose ``WINDOW`` field [15:0] is below 255 stores
255, and a ``COMMAND`` write is judged by its code in [2:0]. ``DELAY`` to
``CAPTURE_ADDR`` and the ``COEF_k`` registers are the ring-side values that
commands carry into the DSP domain. After a ring reset every register reads
zero except ``ID``, ``DELAY`` (16), ``WINDOW`` (255) and ``FREEZE`` (1).

Commands
~~~~~~~~

======  ================  ======================================================
Code    Command           Carries
======  ================  ======================================================
1       commit            ``DELAY``, ``STEP``, ``WINDOW``, ``LAGS``, ``FREEZE``,
                          ``TAPS_LOW``, ``TAPS_HIGH``
2       coefficient load  ``COEF_k``
3       capture           nothing
4       readback          fills ``READBACK_k``
5       capture read      ``CAPTURE_ADDR``, fills ``CAPTURE_LOW`` and
                          ``CAPTURE_HIGH``
======  ================  ======================================================

A write to ``COMMAND`` starts a command and sets ``busy``. When the DSP
domain has taken it, ``busy`` clears and, if it took effect, ``RESULT_AT``
and the registers that the command fills are updated in the same
``ring_clk`` cycle. ``RESULT_AT`` is the DSP counter at the edge at which the
command took effect, as the specification defines it, which is how you place
a commit, load, readback or capture to the exact sample.

``refused`` is set, and nothing else changes, when:

- ``COMMAND`` is written while ``busy`` is set, while ``dsp_in_reset`` is
  set, or with a code other than 1 to 5;
- any register that a command carries (``DELAY`` to ``CAPTURE_ADDR`` and the
  ``COEF_k``) is written while ``busy`` is set, whatever the pending command
  (the write is dropped, so that the crossing sees stable values);
- the DSP domain takes a command while it is in reset, or while it sees the
  ring domain in reset, without carrying it out;
- a capture is asked for while a capture is running.

A write is judged by ``busy`` and ``dsp_in_reset`` as they were after the edge
that took its data word, so one that takes effect at the edge where ``busy``
clears is still refused.

``dsp_in_reset`` shows the DSP reset as the ring domain sees it through its
synchronizer, and ``dsp_reset`` is a sticky copy of it. ``dsp_reset`` takes
the value of ``dsp_in_reset`` one ``ring_clk`` edge later whenever that is
set, and otherwise holds until a write of 1 clears it. A write of 1 to
``refused`` or ``dsp_reset`` clears it, unless its cause is still present.
``busy`` and ``dsp_in_reset`` ignore writes.

Saturation status (ECO 1 builds, ID version 2)
----------------------------------------------

A build with ECO 1 tells you whether the adaptation has clamped a coefficient
to 14 bits or saturated a valid output sample to 16 bits, which can show that
the step or the window is too large for the signal. It reads version 2 in
``ID`` and adds one register. Everything else in this document holds for both
versions. A version 1 build reads zero at 0x0E and ignores a write to it.

=========  ================  ======  ====================================================
Address    Name              Access  Fields
=========  ================  ======  ====================================================
0x00       ``ID``            R       [31:16] 0xBA11, [15:8] version 2, [7:0] K
0x0E       ``SATURATION``    R/W1C   [k] coefficient k clamped, for k < K,
                                     [16] output sample saturated (I or Q)
=========  ================  ======  ====================================================

A write of 1 to bit [k] or [16] clears it, and a write of 0 leaves it. No
command carries ``SATURATION``, so a write to it is taken while ``busy`` is
set and never sets ``refused``. A ring reset clears it.

The DSP domain keeps one flag for each bit, which collects the events between
two readbacks. Each readback (code 4) also copies these flags, clears them,
and sets the bits of ``SATURATION`` that they held in the ``ring_clk`` cycle
in which it fills ``READBACK_k``. To check the adaptation:

1. Write 4 to ``COMMAND`` and read ``STATUS`` until ``busy`` clears.
2. Read ``RESULT_AT``, the ``READBACK_k`` and ``SATURATION``. A set bit [k]
   means that an update clamped coefficient k at least once, and a set bit
   [16] that a valid output sample was saturated at least once. A bit gives
   no count.
3. Write the value that you read to ``SATURATION`` before you send the next
   readback. This clears exactly the bits that you have seen.

Each event is reported by the first readback that applies after it, and its
bit stays set in ``SATURATION`` until you clear it. An event at the readback's
own apply edge (``RESULT_AT``) is therefore reported by the next readback,
together with the coefficient that an update clamped there. If you send a
second readback before you clear ``SATURATION``, its events are added to the
bits. A DSP reset drops the events that no readback has taken yet. After a
ring reset, the first readback reports again every event that a readback has
taken since both domains were last in reset together, so a set bit can then be
one that you have already seen and cleared. The specification, section
Saturation status, gives the edge at which each event counts and the timing of
each case.

Where requests meet
-------------------

=============================================  ================================================
Requests                                       Outcome
=============================================  ================================================
A ring write and a coefficient update          They never share a register: the ring writes
                                               only the ring-side values. Order free.
A coefficient load and an update in flight     The load wins. An update whose window ended at
                                               T, with the load at C and T < C ≤ T + 4, is
                                               dropped, and at C = T no window ends.
A commit and an update in flight               The same as a load: the update is dropped.
                                               The commit never changes a coefficient.
A commit and a DSP reset                       The commit is refused, or taken without effect,
                                               and ``refused`` and ``dsp_reset`` are set.
                                               After the reset the DSP domain uses its reset
                                               values until you commit again. No setting is
                                               ever applied in part.
A commit and a ring reset                      The ring reset drops the answer. A command that
                                               the DSP domain took before it saw the ring reset
                                               still takes effect, and ``RESULT_AT`` is not
                                               updated. The DSP domain takes no command while
                                               it sees the ring in reset.
A capture read and a running capture           The read waits until the capture has stored
                                               its last word, then returns the new data.
A capture and a running capture                The new capture is refused.
A readback and an update                       The readback returns the coefficients as they
                                               were before its apply edge. An update that takes
                                               effect at that edge is seen by the next readback.
A readback or capture read and a DSP reset     The command is refused or taken without effect.
                                               A readback completed just before the reset
                                               returns the values from before it.
A ring write and a read of the same register   Frames are served in order, so a read frame that
                                               follows a write frame returns the new value.
A readback and a coefficient clamp             The readback copies the flags as they were before
                                               its apply edge C. A clamp by an update that
                                               applies at C stays in the flags and is reported
                                               by the next readback, with the coefficient.
A readback and a saturated output sample       As for a clamp, a sample whose event counts at
                                               C (sample C - 9) is reported by the next
                                               readback.
A ``SATURATION`` write and a fill              The fill wins. When both take effect at the same
                                               ``ring_clk`` edge, every bit that the fill sets
                                               is set after it, and the write clears only its
                                               other bits.
A DSP reset and a readback in flight           A readback that took effect before the reset
                                               still sets its bits in ``SATURATION``. One that
                                               the reset refuses leaves ``SATURATION`` as it
                                               was. The reset clears the flags, so events that
                                               no readback has copied are dropped.
A ring reset and a readback in flight          The ring reset clears ``SATURATION`` and can drop
                                               the fill. The DSP domain keeps the copy of every
                                               readback, this one's included, and the first
                                               readback after the reset reports them again,
                                               some of them perhaps a second time. No event is
                                               lost.
A clip and a window end                        A window that ends at T starts no update when a
                                               clip set the held state before T. A clip that
                                               counts at T or later leaves the update of that
                                               window to apply at T + 4.
A clip and a commit                            The commit wins. A clip that counts at or before
                                               the commit's apply edge C is not held. From
                                               C + 1 on, a clip is held when the committed
                                               ``FREEZE`` [1] is 1.
A clip and a coefficient load                  The load wins, as for a commit. From C + 1 on, a
                                               clip is held again while ``clip_hold`` is active.
A clip and a readback                          Order free. The readback neither sets nor ends the
                                               held state, and copies the output flag as for
                                               any clip.
A clip and a capture or capture read           Order free. Neither touches the held state.
A ``FREEZE`` [1] write and a command in        The write is dropped and sets ``refused``, as for
flight                                         bit [0], and the command carries the old value.
Clip hold and a DSP reset                      The reset clears the active ``clip_hold`` and the
                                               held state, and sets freeze. ``FREEZE`` [1] is
                                               kept, so your commit after the reset carries it
                                               again.
Clip hold and a ring reset                     The reset clears ``FREEZE`` [1] alone. The DSP
                                               domain keeps the active ``clip_hold`` and the
                                               held state, and a commit that it took before it
                                               saw the reset carries the old bit.
=============================================  ================================================

The five rows after the first ten concern the saturation status of version 2
builds, and the last eight the clip hold of version 3 builds.

Handshake across the clock domains
----------------------------------

Commands cross from ``ring_clk`` to ``clk`` as a toggle, synchronized by two
flip-flops, with the carried values held stable from the toggle until the
DSP domain answers. The answer crosses back as a toggle with the result
registers held stable by the DSP domain. Each crossing path is bounded to one
DSP period. The DSP domain takes a request only while it sees the ring
domain out of reset. The carried values then hold to the apply edge even if a
ring reset arrives, because the ring registers change one ``ring_clk`` period
after the ring's reset register falls, and the DSP domain sees that register
within two ``clk`` periods. While the DSP domain sees the ring domain in reset,
it follows the request toggle without acting, so both toggles agree when the
ring reset ends. The ring domain counts an answer only while ``busy`` is set,
because the toggles also agree while idle and can differ for a few cycles
after a ring reset. The DSP domain's handshake registers are not cleared by a DSP reset, so
a DSP reset alone neither takes a request nor makes an answer, whatever the
number of commands before it, and the ring domain keeps its toggle. The
result holding registers are not cleared by a DSP reset either, and the next
command writes them before the ring domain reads them. A command taken while
the DSP domain is in reset, or whose apply edge or the edge before it falls in
a DSP reset, is answered as not carried out.

The request toggle changes at the second ``ring_clk`` edge after the one that
takes the data word of the ``COMMAND`` write, and the command applies at the
fourth ``clk`` edge after that change. The specification, section Commands
from the ring, derives the bound on the apply edge from these counts and the
clock periods.

Integration notes
-----------------

- Hold each reset low for at least 12 ns (three ``ring_clk`` periods).
  A shorter DSP reset can be missed by the ring domain, which then does not
  flag it.
- Drive every input from a cell no stronger than ``BUFx2_ASAP7_75t_L`` at the
  budgets of the specification, and load each output with about 5 fF.
- The block's latency from ``x_in`` to ``y_out`` is 8 ``clk`` cycles, fixed.
- ``scan_out`` is low unless ``scan_en`` is high. Tie ``scan_en`` low in
  mission mode. In test, drive ``clk`` and ``ring_clk`` together in phase,
  and change ``scan_en`` at least one test period before you next compare
  ``scan_out``.

Derivative K3
-------------

The derivative K3 is a macro of its own, ``ballarat_dpd_k3``, with three
basis terms and the saturation status of ECO 1. Its ports, pins, clocks, ring
protocol, commands, handshakes and latency are those of this document, and
so is its register map at K = 3. A chip can carry the block and the
derivative side by side, because every view of the derivative (GDS, LEF,
Liberty models and netlist) carries its own name. Bind each instance to the
views of its own macro.

=====================  =================================  ====================================
Item                   Block (ECO 1 builds)               Derivative K3
=====================  =================================  ====================================
Macro                  ``ballarat_dpd``                   ``ballarat_dpd_k3``
``ID``                 0xBA11_0104 (0xBA11_0204)          0xBA11_0203, version 2 with K = 3
``COEF_k``             0x10 to 0x13                       0x10 to 0x12
``READBACK_k``         0x18 to 0x1B                       0x18 to 0x1A
``LAGS``               [15:0]                             [11:0]
``SATURATION``         none ([3:0] and [16])              [2:0] and [16]
SRAMs                  7                                  6
Outline                specification, section Outline     specification, section Outline of
                                                          derivative K3
Spare cells            none                               groups in each clock domain
=====================  =================================  ====================================

Read ``ID`` to tell the macros apart. In the derivative, 0x13 and 0x1B are
unlisted addresses, which read zero and ignore writes, and ``LAGS`` [31:12]
and ``SATURATION`` [15:3] and [31:17] read zero. Every rule of section
Saturation status holds with K + 1 = 4 flags.

The derivative's layout holds spare cells, named ``spare_*``, for later fixes
in metal. No port or register reaches them, and they are in no scan chain, so
they change nothing that you see at the pins or through the ring. The
specification, section Spare cells of derivative K3, lists them.

Clip hold (ECO 2 builds, ID version 3)
--------------------------------------

A version 3 build of the derivative K3 stops the coefficient updates by
itself at the first clipped output sample, so that a step that is too large
for the signal does no more harm until you act. It reads 0xBA11_0303 in
``ID`` and adds bit [1] to ``FREEZE``. It is still the macro
``ballarat_dpd_k3``, with the derivative's LEF size, pins and pin order.
Everything else in this document holds for version 3. A version 2 build
reads zero in ``FREEZE`` [1] and ignores a write to it.

=========  ================  ======  ====================================================
Address    Name              Access  Fields
=========  ================  ======  ====================================================
0x00       ``ID``            R       [31:16] 0xBA11, [15:8] version 3, [7:0] K
0x08       ``FREEZE``        RW      [0] freeze, [1] clip_hold
=========  ================  ======  ====================================================

``clip_hold`` is carried like ``freeze``. A commit takes it into the DSP
domain, a write while ``busy`` is set is dropped and sets ``refused``, and a
ring reset clears it, so ``FREEZE`` reads 1 after a ring reset. The DSP
domain acts on the value that the last commit carried, its active
``clip_hold``, which a DSP reset clears.

While the active ``clip_hold`` is set, a valid output sample that clips (the
event of ``SATURATION`` [16]) puts the DSP domain in a held state. While it
is held, each window still ends and restarts, but no window end updates the
coefficients. The held state ends at the apply edge of your next commit or
coefficient load, and at a DSP reset. A readback does not end it, and no
register shows it. A coefficient clamp never starts it. To use the clip hold:

1. Write ``FREEZE`` with 2 (``clip_hold`` set, freeze clear) among the other
   settings, and commit.
2. Read back and read ``SATURATION`` as section Saturation status describes.
   A set bit [16] means that an output sample clipped, and that the updates
   have been held since the first such clip after the apply edge of your last
   commit or load. The first readback after a ring reset can set it again for
   a clip that you have already seen.
3. Correct the adaptation. Write a smaller ``STEP`` and commit, or write the
   ``COEF_k`` that you kept from before the clip and load. Either ends the
   hold at its apply edge (``RESULT_AT``). If the output still clips after
   that, the next clip holds the updates again.
4. To let the adaptation run whatever clips, write ``FREEZE`` with bit [1]
   clear and commit. That ends the hold for good.

The specification, section Clip hold, gives the edge at which each clip, window
end, command and reset acts.
