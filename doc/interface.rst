.. ============================================================================
.. interface.rst  Ports, registers and behaviour at the boundary
.. ============================================================================

=====================================
Tuxford-ACQ interface specification
=====================================

1 Overview
==========

Tuxford-ACQ finds the training symbol of each of eight digital subcarriers and measures its polarization
mixing and fine timing. Each subcarrier enters its own partition (``acq_part``) as a stream of eight
dual-polarization symbols per ``clk_dsp`` cycle. The partition finds the coarse position of the training
symbol and streams the samples to the top level (``acq_top``), which keeps the last 64 words of every
subcarrier in a capture SRAM. The SRAM freezes on a detection, a shared fine correlator searches the frozen
window and the result leaves on the result port and in the APB result registers.

This document states what is seen at the ports and registers of both levels. The implementation is
described in the design specification.

2 Sample format
===============

A word on ``rx<k>_data``, ``rx_data`` or ``cap_data`` carries eight symbols of each polarization. Symbol
``s`` (0 to 7, ``s`` = 0 first in time) of polarization ``p`` (X = 0, Y = 1) lies at bits
``[32*s + 16*p +: 16]``, with I in the upper byte and Q in the lower byte, both two's complement.

Symbols are numbered in order of arrival. Only words with the valid bit high carry symbols, so every count
of symbols or words in this document counts valid words only. A word in a cycle with the valid bit low is
ignored and is never streamed or stored.

3 Clocks and resets
===================

The clocks and resets at the top ports are listed below.

================  =========  ============================================================================
Port              Direction  Function
================  =========  ============================================================================
``clk_dsp``       in         Core clock, 1.0 GHz. Every partition and the capture path run on it
``pclk``          in         APB clock, at most 100 MHz, asynchronous to ``clk_dsp``
``rst_dsp_n``     in         Reset of the ``clk_dsp`` and ``clk_div2`` domains and of every partition, active low
``presetn``       in         Reset of the ``pclk`` domain, active low
``scan_mode``     in         Test mode select. Low in functional operation
================  =========  ============================================================================

``clk_div2`` is ``clk_dsp`` divided by two inside the top, by a clock gate that passes every second pulse of
``clk_dsp``. It runs the fine correlator and the result port. ``res_phase`` is high in every ``clk_dsp``
cycle that begins with a rising edge of ``clk_div2``. A device on ``clk_dsp`` that sees ``res_phase`` high at
a rising edge of ``clk_dsp`` knows that the next rising edge is also one of ``clk_div2``, and samples the
result port there and drives ``res_ready`` for it. The divider is never stopped. A reset sets its phase when
the synchronized ``rst_dsp_n`` is released, which can lengthen one period of ``clk_div2`` to three
``clk_dsp`` cycles.

Each reset pin is sampled by a two-register synchronizer in its own domain, and every register uses a
synchronous reset, because the kit's scan flip-flops have no asynchronous one. The outcome of each reset
alone is listed below.

============  ===============================================================================================
Reset         Outcome
============  ===============================================================================================
rst_dsp_n     Clears the ``clk_dsp`` and ``clk_div2`` domains and every partition. Words arriving on ``rx<k>``
              while it is asserted, and words in flight inside the partitions, are dropped. Every window is
              released. A search in progress is abandoned. ``res_valid`` is low and ``res_ready`` is ignored.
              The APB registers keep their values. A result whose request the ``pclk`` side has already
              seen still lands complete in the result registers, because the held result is not reset.
presetn       Returns the control and status registers (``CTRL``, ``STATUS``, ``RES_COUNT``, ``THRESH0``
              to ``THRESH7``, ``RES0`` to ``RES4``) to their reset values, which disables the block. The
              reference registers keep their values. ``PREADY`` is low while ``presetn`` is asserted. The core
              sees the enable fall and abandons the current search as section 7.4 states. A result already
              offered on the result port stays there until it is accepted.
============  ===============================================================================================

No port accepts a transfer while the logic behind it is in reset, and the first transfer after a reset
ends is accepted normally. ``rst_dsp_n`` must stay low for at least two ``clk_dsp`` cycles.

A reset takes effect within four edges of its own clock after the pin falls. For ``rst_dsp_n``, with edge 1
the first ``clk_dsp`` edge that samples the pin low, the ``clk_div2`` domain is held in reset from the
first ``clk_div2`` edge at or after edge 4. From that edge ``res_valid`` is low and ``res_ready`` is
ignored for as long as the ``clk_div2`` domain is in reset. A result still offered at that edge is
dropped, and a running search gives no result.

The release is counted from the first clock edge that samples the pin high (edge 0):

- ``rx<k>`` words sampled up to edge 3 are dropped, and the word sampled at edge 4 is the first one
  accepted (two synchronizer stages, the distribution register at the top and the partition's own
  ``rst_n`` register);
- the divider phase is set at edge 2, so the ``clk_div2`` edges fall on ``clk_dsp`` edges 4, 6, 8 and so
  on. The ``clk_div2`` domain is still in reset at edges 4, 6 and 8, and edge 10 is the first at which
  ``res_ready`` is sampled;
- the APB slave leaves reset at edge 1 of ``pclk``, so a transfer whose setup phase is sampled at edge 2
  is accepted. A transfer that meets the reset is held in its access phase by ``apb_pready`` low and
  completes once the reset ends, and a write then takes effect.

4 Partition ports
=================

The partition ports are listed below. Every port is synchronous to ``clk_dsp``.

==================  =========  =====  =====================================================================
Port                Direction  Width  Function
==================  =========  =====  =====================================================================
``clk_dsp``         in         1      Clock
``rst_n``           in         1      Synchronous reset, active low
``rx_valid``        in         1      ``rx_data`` carries a word
``rx_data``         in         256    Eight symbols of X and Y (section 2)
``cfg_enable``      in         1      Detection enable
``cfg_thresh``      in         8      Threshold ``T`` = ``cfg_thresh`` / 256
``cap_valid``       out        1      ``cap_data`` carries a word
``cap_data``        out        256    The ``rx_data`` word, delayed by ``D_s`` = 12 cycles
``det_valid``       out        1      Detection, asserted only together with ``cap_valid``
``det_pos``         out        9      Plateau centre, in symbols before the first symbol of ``cap_data``
``scan_en``         in         1      Scan shift enable
``scan_in``         in         4      Scan chain inputs
``scan_out``        out        4      Scan chain outputs
==================  =========  =====  =====================================================================

4.1 Sample stream
-----------------

Every word accepted at ``rx_data`` leaves on ``cap_data`` exactly ``D_s`` = 12 cycles later, with
``cap_valid`` high, whatever the state of ``cfg_enable``. The partition registers ``rst_n`` once, so the word
sampled at the clock edge that first samples ``rst_n`` high is still dropped and the word sampled at the
next edge is the first one accepted. From then on a word is accepted at every edge with ``rx_valid`` high.
The partition never stalls. ``det_pos`` is 0 in every cycle with ``det_valid`` low.

4.2 Detection metric
--------------------

The detection works on samples truncated to 4 bits. For each symbol the truncated values are
``a_I = I[7:4]`` and ``a_Q = Q[7:4]`` (two's complement, range -8 to 7). With ``t_p(n)`` the truncated
symbol ``n`` of polarization ``p``, the delayed-conjugate sum and the energy at position ``d`` are

.. code-block:: text

   P(d) = sum over k = 0..31 and p = X, Y of  conj(t_p(d+k)) * t_p(d+k+32)
   R(d) = sum over k = 0..31 and p = X, Y of  |t_p(d+k+32)|^2

Both are exact integers (``Re P`` and ``Im P`` fit in 15 bits signed, ``R`` in 14 bits unsigned). Position
``d`` is above the threshold when

.. code-block:: text

   256 * (Re(P)^2 + Im(P)^2)  >=  cfg_thresh * R(d)^2   and   (R(d) > 0  or  cfg_thresh = 0)

A position with ``R(d)`` = 0, where ``P(d)`` is 0 as well, is therefore above no threshold other than 0,
and threshold 0 passes every position. ``cfg_thresh`` is held while ``cfg_enable`` is high.

Symbols are numbered for detection from the first word that enters while ``cfg_enable`` is high, after
``rst_n`` is released or ``cfg_enable`` has risen (``cfg_enable`` and ``rx_valid`` are sampled at the same
clock edge). That word holds symbols 0 to 7. Positions are evaluated at ``d`` = 0, ``S``, 2\ ``S`` and so on,
with the step ``S`` = 8/``M`` symbols and ``M`` = ``METRIC_POS`` = 4, so ``S`` = 2. 4 is the only supported
value of ``METRIC_POS``, and the figures of sections 4.3, 4.4 and 6.1 hold for it alone. Position ``d`` is
evaluated once symbol ``d`` + 63 has entered. No position needs a symbol from before the enable, so no
detection can be made before 64 symbols have entered.

4.3 Plateau and detection
-------------------------

A run is a sequence of evaluated positions from its first position ``F`` to its last ``L``, both above the
threshold, with no two consecutive positions between them below it. A single position below the threshold
between two that are above it belongs to the run, because at the edge of a plateau one position can pass
alone beside the main run. The run ends when positions ``L`` + ``S`` and ``L`` + 2\ ``S`` are both
evaluated and neither is above the threshold. A run of ``n`` = (``L`` - ``F``)/``S`` + 1 positions with
``n`` at most 64/``S`` (32) gives a detection with the centre ``c`` = (``F`` + ``L``)/2, which is always a
whole symbol. A run of more than 32 positions is discarded without a detection, however long it lasts, so a
threshold set too low gives no detection rather than a false one. The run counter saturates and never
wraps.

The run is known to have ended once the word holding symbol ``L`` + 2\ ``S`` + 63 has entered. With
``t_e`` the cycle in which that word is on ``rx_data``, the detection is decided in cycle ``t_e`` + 11,
after the decision pipeline (input register, products, moving sums, metric, plateau and port register). It
is then held, and reported on ``det_valid`` together with the first ``cap_data`` word whose first symbol
``W`` satisfies ``W`` - ``c`` >= 104, with ``det_pos`` = ``W`` - ``c``. ``det_pos`` therefore lies between
104 and 111. That word always leaves after the decision, because a run that gives a detection ends at most
31 symbols after its centre. It contains symbols past ``c`` + 70, the last symbol that the fine search
needs, so the top has the whole search range once it has written that word.

Of two runs that end in the same cycle, the longer gives the detection and, of two of equal length, the
earlier. While a detection is held, a later run that is decided no later than the cycle in which the held
one is reported and is longer replaces it. Any other run decided while one is held is discarded. Every run
that ends at most 44 symbols after the held centre, or 52 on a continuous stream, is decided while the
detection is held, so the longest run of a plateau gives its one detection. A position that passes alone at
the edge of a plateau, separated from the main run by two or more positions below the threshold, is
replaced by the main run when the main run ends at most 44 symbols after the lone position, or 52 on a
continuous stream. A lone position after the main run is discarded when it passes at most 44 symbols after
the main run's centre, or 52 on a continuous stream.

When ``cfg_enable`` falls, a run in progress and a waiting detection are both dropped. A detection whose
word leaves in the cycle that follows the edge that first samples ``cfg_enable`` low is still reported, and
none is reported later.

4.4 Usable threshold range
--------------------------

For a clean training symbol the metric is 1 at ``c`` and falls to about ((32 - x)/32)^2 at ``x`` symbols
from it. On random data one position passes with a probability of about exp(-64 ``T``). Thresholds
between 64 (``T`` = 0.25) and 192 (``T`` = 0.75) give one detection per header at moderate noise. From 96
upward a position that passes alone before the main run and the end of that run lie within the 44
symbols of section 4.3, whatever the number of failing positions between them. At 64 the main run ends up
to about 21 symbols after ``c``, and a position 28 to 31 symbols before ``c``, where the header adds
almost nothing to the metric, can still pass on the data there. That position can then be reported
instead of the main run when the stream has gaps, in at most about one header in 200,000 at 4 to 8 LSB of
noise; on a continuous stream the main run replaces it. A position that passes alone more than 44 symbols
after ``c`` (on a continuous stream, more than 52) can give a second detection, in at most about one header
in 38,000 at 64, which the top ignores while the window is frozen. Above
about 240 a header that starts between two positions can be missed, because its best position reaches only
(31/32)^2 of the peak. Below about 16 the run grows past 32 positions and is discarded. Threshold 0 never
detects, since every position passes and every run is discarded. Threshold 255 detects only a header with
almost no noise, or a position whose later half holds much less energy than its earlier half.

A stretch that repeats every 32 symbols with ``R`` above 0, a constant non-zero one included, passes like a
header at every threshold, because ``P`` equals ``R`` there. A position whose later half holds much less
energy than its earlier half, as at the leading edge of a stretch whose samples truncate to 0, can pass at
any threshold, 255 included, and give a detection; the positions whose later half lies in such a stretch
pass no threshold above 0.

5 Top ports
===========

The top ports are grouped by edge below. ``k`` is the subcarrier, 0 to 7, west to east.

=========================  =========  =====  =====  ==============================================
Port                       Direction  Width  Edge   Clock, function
=========================  =========  =====  =====  ==============================================
``rx<k>_valid``            in         1      north  ``clk_dsp``, word valid, subcarrier ``k``
``rx<k>_data``             in         256    north  ``clk_dsp``, samples, subcarrier ``k``
``res_valid``              out        1      south  ``clk_div2``, result valid
``res_ready``              in         1      south  ``clk_div2``, result accepted
``res_data``               out        160    south  ``clk_div2``, result (section 7.3)
``res_phase``              out        1      south  ``clk_dsp``, phase of ``clk_div2``
``clk_dsp``                in         1      south  Core clock
``rst_dsp_n``              in         1      south  Core reset
``scan_mode``              in         1      south  Test mode
``scan_en``                in         1      south  Scan shift enable
``scan_in``                in         32     south  Scan chain inputs
``scan_out``               out        32     south  Scan chain outputs
``pclk``                   in         1      east   APB clock
``presetn``                in         1      east   APB reset
``apb_psel``               in         1      east   APB3
``apb_penable``            in         1      east   APB3
``apb_pwrite``             in         1      east   APB3
``apb_paddr``              in         12     east   APB3, byte address
``apb_pwdata``             in         32     east   APB3
``apb_prdata``             out        32     east   APB3
``apb_pready``             out        1      east   APB3
``apb_pslverr``            out        1      east   APB3
=========================  =========  =====  =====  ==============================================

6 Capture
=========

6.1 Windows
-----------

Each subcarrier has a window of 64 words in its own SRAM. While the window is not frozen, every word that
leaves the partition is written at the next address, so the window holds the last 64 words. A detection
freezes the window only when all of the following hold:

- the block is enabled and the subcarrier's enable bit is set;
- the window is not frozen;
- the word that comes with the detection is at least the 64th word written since the window was last
  released, or since the partition's ``cfg_enable`` rose (section 8.2), or since reset.

The word that comes with the detection is written, and the window then stays unchanged until it is
released. It is released when its result has been accepted on the result port and has landed in the APB
result registers, when the synchronized enable is low, or by ``rst_dsp_n``. A detection that does not
freeze a window is ignored.

The capture bus has no register at the top. ``cap_data`` runs from the partition's port registers straight
to the SRAM data pins, and the word is written at the clock edge that ends the cycle in which it leaves the
partition. The write enable and the freeze are decided in that same cycle from ``cap_valid`` and
``det_valid``, so the window is frozen from the cycle after the detection word leaves the partition.

The time from the last training symbol at ``rx<k>`` to the frozen window is at most 20 ``clk_dsp`` cycles
when the stream is continuous. It is counted from the cycle in which the word holding the last training
symbol is on ``rx<k>_data`` to the first cycle in which the window is frozen. With the 12-cycle stream and
the hold of section 4.3, that is 19 cycles when the centre is the first training symbol and at most 20 for a
centre up to 8 symbols after it, whatever the length of the run. Gaps in the stream after the header add
their own length.

6.2 Simultaneous detections
---------------------------

Detections on several subcarriers in one cycle freeze all the windows concerned. Frozen windows are
searched one at a time in round-robin order. The search after the one for subcarrier ``j`` goes to the
first frozen window among ``j`` + 1, ``j`` + 2 and so on (modulo 8). After reset or an enable the order
starts at subcarrier 0. A window that freezes during a search waits for its turn in the same order, so
every frozen window is searched within eight searches.

7 Fine search and results
=========================

7.1 Search
----------

The search reads the received symbols at full precision from the frozen window. With ``r_X(n)`` and
``r_Y(n)`` the received symbols, ``c`` the coarse centre, and ``a_X(k)``, ``a_Y(k)`` the references of
section 8 (``k`` modulo 32, because the two halves of the training symbol are equal), the search forms
for each offset ``o`` from -8 to +7 and for ``i``, ``j`` in {X, Y}

.. code-block:: text

   H_ij(o) = sum over k = 0..63 of  r_i(c+o+k) * conj(a_j(k mod 32))
   G_ij(o) = sum over k = 0..63 of  r_i(c+o+k) * a_j(k mod 32)

as exact integers. Each reported entry is the sum shifted right arithmetically by 6 and saturated to 16 bits
signed. The energy of an offset is the sum of I^2 + Q^2 over the eight reported entries of ``H`` and ``G``.
The offset of greatest energy is chosen, the lowest offset winning a tie. At that offset:

- the conjugation flag is set when the energy of the four ``G`` entries exceeds that of the four ``H``
  entries, and the reported matrix is then ``G``, else ``H``;
- the swap flag is set when ``|M_XY|^2 + |M_YX|^2`` exceeds ``|M_XX|^2 + |M_YY|^2`` for the reported
  matrix ``M``.

A search takes 1,024 position cycles. It starts within three ``clk_div2`` cycles of the later of the
window's freeze and the rise of ``res_valid`` for the previous result, and its result is ready for the
result port at most 1,099 ``clk_div2`` cycles from the later of those two events. With the port free,
``res_valid`` rises in that cycle, so back-to-back searches with ``res_ready`` held high give one result
every 1,099 cycles at most. Time spent waiting for a busy port is not part of the search.

7.2 Result port
---------------

The result port is a valid and ready interface on ``clk_div2``. ``res_valid`` rises with a new result and
``res_data`` then holds until the first ``clk_div2`` cycle with ``res_ready`` high, which transfers it. A
result is offered only once. While the port holds a result the next search can run, and it waits at its
end if the port is still busy. During ``rst_dsp_n`` ``res_valid`` is low and ``res_ready`` is ignored.

7.3 Result format
-----------------

The fields of ``res_data`` and of the registers ``RES0`` to ``RES4`` are listed below.

==========  ==========  ======================================================================
Bits        Field       Meaning
==========  ==========  ======================================================================
[31:0]      M_XX        I in [31:16], Q in [15:0]
[63:32]     M_XY        received X against reference Y
[95:64]     M_YX        received Y against reference X
[127:96]    M_YY
[131:128]   FINE        fine offset ``o``, -8 to +7, two's complement
[132]       CONJ        conjugation flag
[133]       SWAP        swap flag
[136:134]   SUBCARRIER  subcarrier ``k``
[153:137]   COARSE      valid words on ``rx<k>`` after the newest stored word, up to and
                        including the word of the ``clk_dsp`` cycle that ends with the edge at
                        which ``res_valid`` rises, or the next valid word if that cycle carries
                        none, modulo 2^17
[159:154]   NEWEST      ``det_pos`` - 63 of the detection that froze the window
==========  ==========  ======================================================================

NEWEST places the newest stored word, whose first symbol lies NEWEST + 63 symbols after the coarse
centre. COARSE counts the valid words on ``rx<k>`` from there, so the equalizer controller can find the
training symbol in its own stream. The header start lies 8 x COARSE + NEWEST + 63 - FINE symbols before
the first symbol of the last word counted.

COARSE wraps after 2^17 words (1,048,576 symbols, about 131 us of continuous stream). A window waits for
its result for at most its own search and the seven before it, 8 x 1,099 ``clk_div2`` cycles (about
17.6 us), plus the detection delay, when the result port accepts every result within 100 ns, so the count
does not wrap then. A result held longer on the port can wrap it.

7.4 Enable and abandoned searches
---------------------------------

While the synchronized enable is low no search starts, a running search, or a finished one whose result
waits for the port, is abandoned and gives no result, every window is released and detections are ignored.
A result already offered on ``res_valid`` stays until it is accepted. When the enable rises each window
starts a new count of 64 words.

8 APB registers
===============

The APB3 slave decodes ``apb_paddr[11:2]``, and ignores ``apb_paddr[1:0]``. Every transfer has one wait
state, so ``apb_pready`` is high in the second cycle of the access phase, with ``apb_prdata`` and
``apb_pslverr``. The registers are listed below.

==============  ========  ======  ===========  ==========================================================
Address         Name      Access  Reset        Fields
==============  ========  ======  ===========  ==========================================================
0x000           CTRL      RW      0x0000_0000  [0] ENABLE, [15:8] SC_EN, one bit a subcarrier
0x004           STATUS    RO/W1C  0x0000_0000  [0] RES_NEW, [1] RES_LOST (W1C), [2] BUSY
0x008           RES_CNT   RO      0x0000_0000  [15:0] results landed since ``presetn``, wrapping
0x010 to 0x020  RES0-4    RO      0x0000_0000  ``res_data[32*i+31:32*i]`` of the latest result
0x040 to 0x05C  THRESH    RW      0x0000_0080  [7:0] threshold of subcarrier ``(address-0x40)/4``
0x100 to 0x17C  REF       RW      none         [31:24] Y I, [23:16] Y Q, [15:8] X I, [7:0] X Q of
                                               reference symbol ``(address-0x100)/4``, 0 to 31
==============  ========  ======  ===========  ==========================================================

Reserved bits read 0 and ignore writes.

8.1 Errors
----------

A transfer ends with ``apb_pslverr`` high, and changes nothing, in the cases below. A read that fails
returns 0.

- Any access to an address that is not listed.
- A write to ``RES_CNT`` or ``RES0`` to ``RES4``.
- A write to ``THRESH`` or ``REF`` while ``CTRL.ENABLE`` is set or ``STATUS.BUSY`` is high.

A write to ``STATUS`` clears RES_LOST where bit 1 is written as 1 and is otherwise ignored. Writes to
``CTRL`` are always accepted.

8.2 Enable and configuration
----------------------------

The thresholds and ``SC_EN`` are copied into the core while the synchronized enable is low, and the copy is
held while it is high. A change of ``SC_EN`` while enabled therefore takes effect at the next enable. The
partitions' ``cfg_enable`` follows a ``CTRL`` write that sets or clears ``ENABLE`` at the third or fourth
``clk_dsp`` edge after the ``pclk`` edge that completes the write. ``BUSY`` is high while the fine
correlator sees the block enabled or runs a search, and reads low in every transfer that completes at the
fourth ``pclk`` edge or later after the edge that completes the write that clears ``ENABLE``. The correlator reads the references only while
``BUSY`` is high, and the write rule of section 8.1 keeps them unchanged during that time.

8.3 Result landing
------------------

A result that has been accepted on the result port crosses to ``pclk`` by a four-phase request and
acknowledge handshake on held data, and lands in ``RES0`` to ``RES4`` in one ``pclk`` cycle. Landing
increments ``RES_CNT`` and sets RES_NEW. If RES_NEW was already set, RES_LOST is set as well. A landing
that sets RES_LOST in the cycle of a write that clears it leaves it set. The window is released once the
handshake has completed.

The result lands at the third to fifth ``pclk`` edge after the ``clk_div2`` edge at which it is accepted,
and its window is released at most four ``pclk`` cycles after the landing. A result accepted while an
earlier one is still landing waits in the port register until that handshake has completed, and lands
within the same bounds from then.

Reading ``RES0`` returns its value, clears RES_NEW and copies ``RES1`` to ``RES4`` into a shadow register.
Reads of ``RES1`` to ``RES4`` return the shadow, so the five words always come from one result. When a
landing and a read of ``RES0`` fall in the same ``pclk`` cycle, the read returns and shadows the earlier
result, and RES_NEW stays set for the new one. RES_LOST is not set. Reads of ``RES1`` to ``RES4`` before
any read of ``RES0`` return the shadow's reset value, 0.

A reset of either side clears only the handshake state of that side and never creates a request edge on the
other side. After ``presetn`` alone, a request that is still high lands again, once.

9 Timing at the ports
=====================

The port budgets are listed below. Delays are from the mean clock arrival at the registers.

==================================  ==========  ==============  ==============
Ports                               Clock       Input delay     Output delay
==================================  ==========  ==============  ==============
``rx<k>_valid``, ``rx<k>_data``     clk_dsp     450 ps          none
``res_valid``, ``res_data``         clk_div2    none            800 ps
``res_ready``                       clk_div2    800 ps          none
``res_phase``                       clk_dsp     none            800 ps
``apb_*`` inputs                    pclk        4 ns            none
``apb_*`` outputs                   pclk        none            5 ns
``scan_en`` (scan shift)            clk_dsp     0 to 1 ns       none
``scan_in`` (scan shift)            clk_dsp     4 ns            none
``scan_out`` (scan shift)           clk_dsp     none            4 ns
==================================  ==========  ==============  ==============

``rst_dsp_n`` and ``presetn`` are asynchronous (section 3). ``scan_mode`` is static in each mode. ``scan_en``,
``scan_in`` and ``scan_out`` are timed only in the scan shift mode, at 100 MHz on ``clk_dsp``. Each
partition takes ``scan_en`` at its own pin 0 to 2 ns after its mean clock arrival, which the top's net from
the ``scan_en`` pin must meet.
