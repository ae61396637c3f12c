===========================
Channel estimator interface
===========================

The block ``che`` has a sample stream in (AXI4-Stream, dfe_clk), a result
stream out (AXI4-Stream, core_clk), a register port (AXI4-Lite, axil_clk), an
interrupt and the scan pins. Every port is sampled or launched on the rising
edge of its clock, and every functional output comes straight from a
register. The arithmetic, the record layout and the reset lengths are given
in Channel estimator specification.

Ports
=====

The budget is the external input or output delay as a fraction of the
port's clock period. Minimum external delays are 0 ns. Every input is driven
by sg13g2_buf_2 and every output carries 20 fF. The ports are listed in the
order of the module header.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 13 9 42

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - core_clk
     - in
     - 1
     -
     - south
     - 8.9799 ns (8.6806 ns in the ECO revision), 40 ns in shift
   * - core_rst_n
     - in
     - 1
     - async
     - south
     - asserted asynchronously, active low
   * - axil_clk
     - in
     - 1
     -
     - south
     - twice the core_clk period, rising with every second core_clk
       rising edge within 150 ps, 40 ns in shift
   * - axil_rst_n
     - in
     - 1
     - async
     - south
     - asserted asynchronously, active low
   * - dfe_clk
     - in
     - 1
     -
     - west
     - 48.8281 ns, 40 ns in shift
   * - dfe_rst_n
     - in
     - 1
     - async
     - west
     - asserted asynchronously, active low
   * - s_axis_tdata
     - in
     - 64
     - dfe_clk
     - west
     - 45%
   * - s_axis_tvalid
     - in
     - 1
     - dfe_clk
     - west
     - 45%
   * - s_axis_tready
     - out
     - 1
     - dfe_clk
     - west
     - 45%
   * - s_axis_tlast
     - in
     - 1
     - dfe_clk
     - west
     - 45%
   * - s_axis_tuser
     - in
     - 1
     - dfe_clk
     - west
     - 45%
   * - m_axis_tdata
     - out
     - 32
     - core_clk
     - east
     - 45%
   * - m_axis_tvalid
     - out
     - 1
     - core_clk
     - east
     - 45%
   * - m_axis_tready
     - in
     - 1
     - core_clk
     - east
     - 45%
   * - m_axis_tlast
     - out
     - 1
     - core_clk
     - east
     - 45%
   * - irq
     - out
     - 1
     - axil_clk
     - east
     - 40%
   * - s_axil_awaddr
     - in
     - 13
     - axil_clk
     - south
     - 40%
   * - s_axil_awvalid
     - in
     - 1
     - axil_clk
     - south
     - 40%
   * - s_axil_awready
     - out
     - 1
     - axil_clk
     - south
     - 40%
   * - s_axil_wdata
     - in
     - 32
     - axil_clk
     - south
     - 40%
   * - s_axil_wstrb
     - in
     - 4
     - axil_clk
     - south
     - 40%
   * - s_axil_wvalid
     - in
     - 1
     - axil_clk
     - south
     - 40%
   * - s_axil_wready
     - out
     - 1
     - axil_clk
     - south
     - 40%
   * - s_axil_bresp
     - out
     - 2
     - axil_clk
     - south
     - 40%
   * - s_axil_bvalid
     - out
     - 1
     - axil_clk
     - south
     - 40%
   * - s_axil_bready
     - in
     - 1
     - axil_clk
     - south
     - 40%
   * - s_axil_araddr
     - in
     - 13
     - axil_clk
     - south
     - 40%
   * - s_axil_arvalid
     - in
     - 1
     - axil_clk
     - south
     - 40%
   * - s_axil_arready
     - out
     - 1
     - axil_clk
     - south
     - 40%
   * - s_axil_rdata
     - out
     - 32
     - axil_clk
     - south
     - 40%
   * - s_axil_rresp
     - out
     - 2
     - axil_clk
     - south
     - 40%
   * - s_axil_rvalid
     - out
     - 1
     - axil_clk
     - south
     - 40%
   * - s_axil_rready
     - in
     - 1
     - axil_clk
     - south
     - 40%
   * - scan_en
     - in
     - 1
     - shift
     - south
     - 0 in functional mode, 40% of 40 ns in shift
   * - test_mode
     - in
     - 1
     - shift
     - south
     - 0 in functional mode, 1 in shift
   * - scan_in
     - in
     - 8
     - shift
     - south
     - 40% of 40 ns in shift, unused in functional mode
   * - scan_out
     - out
     - 8
     - shift
     - south
     - 40% of 40 ns in shift

Sample stream
=============

Each beat carries one sample of each antenna.

============== ==================
s_axis_tdata   Contents
============== ==================
[15:0]         antenna 0, I
[31:16]        antenna 0, Q
[47:32]        antenna 1, I
[63:48]        antenna 1, Q
============== ==================

A window is one packet. Its first beat carries s_axis_tuser = 1 and its last
beat s_axis_tlast = 1, and a window of up to 256 beats is kept whole. The
capture side holds two banks.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - State
     - s_axis_tready and action
   * - dfe_rst_n asserted, or core not ready (see Resets)
     - 0 in any state
   * - inside a window
     - 1, beat stored (beats past 256 are discarded)
   * - outside a window, a bank free
     - 1, a beat with s_axis_tuser opens a window, any other beat is
       discarded
   * - outside a window, no bank free
     - 0

The beats that a slot uses are counted from the first beat of the window.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Use
     - Beats
   * - TD-SCDMA
     - OFFSET to OFFSET + 127
   * - GSM, pseudo-inverse
     - OFFSET + 7 to OFFSET + 22
   * - GSM, residual and lags
     - OFFSET + 7 to OFFSET + 25

In GSM, beats OFFSET to OFFSET + 6 depend on data symbols ahead of the
training sequence and are used nowhere, but the window must still hold
OFFSET + 26 beats.

Inside a window s_axis_tuser is ignored. A packet that has lost its tlast
therefore runs into the next one, and the merged window is processed or
dropped by its length like any other. A beat that carries both s_axis_tuser
and s_axis_tlast outside a window is a one-beat window.

A complete window is checked only when its slot could start (with ENABLE 1 or
a START pending, the estimator idle and CAP port B free), with the settings of
that moment. DROP_LONG wins when both length rules apply. A window cut by
dfe_rst_n is dropped when the core sees the cut, a few core_clk cycles after
the reset.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Window
     - Outcome
     - Counted in
   * - more than 256 beats
     - dropped
     - DROPS.DROP_LONG
   * - fewer than OFFSET + 128 beats (TD-SCDMA) or OFFSET + 26 (GSM)
     - dropped
     - DROPS.DROP_SHORT
   * - cut by dfe_rst_n
     - dropped when the reset is seen
     - DROPS.DROP_CUT. A cut that core_rst_n meets before the core has seen
       it is not counted.

A dropped window frees its bank at once and consumes no START. It is counted,
and sets IRQ_STATUS.DROPPED, when the capture side has taken the bank back, as
Channel estimator specification, section Capture and bank hand-off gives. After dfe_rst_n the capture side is outside a window, so
the rest of a cut packet is discarded until a beat carries s_axis_tuser.

Result stream
=============

Each slot sends one record, 266 words in TD-SCDMA and 26 in GSM, antenna 0
first. m_axis_tlast is 1 on the last word of the record and only there. The
word order and formats are given in Channel estimator specification,
section Record.

m_axis_tvalid, m_axis_tdata and m_axis_tlast are registers. Once
m_axis_tvalid is 1 the word and m_axis_tlast hold until m_axis_tready is 1.
Words of a record may be separated by cycles with m_axis_tvalid = 0. With
m_axis_tready held at 1 the block sends one word every two core_clk cycles,
so the last word of a TD-SCDMA record is accepted 530 cycles after the
first, and of a GSM record 50 cycles after.

m_axis_tready may stay 0 as long as the receiver needs. The next slot still
starts, and in TD-SCDMA correlates, but its deconvolution or pseudo-inverse
pass waits until the last word of the current record has been accepted, and
STALLS counts that slot once. While a stall lasts, windows fill the free bank,
and then s_axis_tready stays 0 outside a window. GSM slots back to back count
a stall even with m_axis_tready always 1, because a GSM slot reaches its
pseudo-inverse pass before the previous record is out.

Register port
=============

The port is an AXI4-Lite slave with 13-bit byte addresses and 32-bit data.
It handles one transaction at a time. A write is pending when s_axil_awvalid
and s_axil_wvalid are both 1, and a read is pending when s_axil_arvalid is 1.
Edges below are axil_clk rising edges.

- The idle port chooses at the first edge at which a request is pending. It
  chooses the write if a write is pending at that edge, and the read
  otherwise.
- The chosen request is accepted at the next edge, whatever else is
  pending then. Its ready outputs (s_axil_awready and s_axil_wready together
  for a write, s_axil_arready for a read) are 1 in the cycle before that
  edge only.
- A request that becomes pending after the edge at which the other one was
  chosen waits for the response handshake. A write that is first pending in
  the cycle in which s_axil_arready is 1, or later, is therefore accepted
  after the read, and the read returns the value from before the write.
- After a response handshake at edge m the port is idle again at edge m + 1,
  so a request pending then is accepted at edge m + 2.
- The response follows within 8 axil_clk cycles of acceptance. A write to
  GRAM or PINV is answered after the memory has been written, so a following
  read returns the new data.
- Address bits [1:0] are ignored.
- The response is OKAY (2'b00) or SLVERR (2'b10). An access to an unmapped
  address gets SLVERR, and a read of it returns 0. A write to a read-only
  register gets OKAY and has no effect.
- Byte strobes are honoured for RW and RW1C registers, CMD, CODE, GRAM and
  PINV. A byte whose strobe is 0 keeps its value, so a write of CTRL,
  CMD.START, IRQ_ENABLE or an IRQ_STATUS clear needs s_axil_wstrb[0] = 1.
- Reserved bits read 0 and ignore writes.

Register map
============

.. list-table::
   :header-rows: 1
   :widths: 16 16 11 15 42

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x43484501, or 0x434845B1 in stepping B1
     - [31:0] block identifier. The low byte names the stepping: 0x01 for
       the base, its revisions and stepping B, 0xB1 for stepping B1.
   * - 0x004
     - CTRL
     - RW
     - 0x00000000
     - [0] ENABLE
   * - 0x008
     - CMD
     - WO
     - reads 0
     - [0] START
   * - 0x00C
     - CONFIG
     - RW
     - 0x00010000
     - [0] MODE, [6:4] TSC, [9:8] CODE_SELECT, [19:12] OFFSET,
       [27:24] SHIFT
   * - 0x010
     - THRESHOLD
     - RW
     - 0x00000000
     - [31:0] THRESHOLD
   * - 0x014
     - STATUS
     - RO
     - 0x00000008 when idle
     - [0] BUSY, [1] RECORD_PENDING, [2] START_PENDING, [3] CORE_READY,
       [5:4] BANK_HELD
   * - 0x018
     - SLOTS_DONE
     - RO
     - 0x00000000
     - [15:0] records sent, wraps
   * - 0x01C
     - DROPS
     - RO
     - 0x00000000
     - [7:0] DROP_SHORT, [15:8] DROP_LONG, [23:16] DROP_CUT
   * - 0x020
     - STALLS
     - RO
     - 0x00000000
     - [15:0] stalled slots
   * - 0x024
     - IRQ_STATUS
     - RW1C
     - 0x00000000
     - [0] RECORD_DONE, [1] DROPPED, [2] START_IGNORED
   * - 0x028
     - IRQ_ENABLE
     - RW
     - 0x00000000
     - [0] RECORD_DONE, [1] DROPPED, [2] START_IGNORED
   * - 0x02C
     - SLOT_CYCLES
     - RO
     - 0x00000000
     - [15:0] cycles of the last slot
   * - 0x100 to 0x17C
     - CODE
     - RW
     - 0x00000000
     - code k word w at 0x100 + 0x20k + 4w
   * - 0x800 to 0xFFC
     - GRAM
     - RW
     - not reset
     - GRAM word n at 0x800 + 4n
   * - 0x1000 to 0x17FC
     - PINV
     - RW
     - not reset
     - PINV word n, bits [31:0] at 0x1000 + 8n, bits [63:32] at
       0x1004 + 8n

All other addresses (0x030 to 0x0FC, 0x180 to 0x7FC, 0x1800 to 0x1FFC) are
unmapped.

Fields
------

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Field
     - Bits
     - Meaning
   * - CTRL.ENABLE
     - [0]
     - 1 processes every complete window. 0 processes one window per
       START.
   * - CMD.START
     - [0]
     - Writing 1 requests the processing of one window. Writing 0 has no
       effect. STATUS.START_PENDING is 1 until a slot starts, which consumes
       the request whether or not ENABLE is 1. A dropped window does not.
   * - CONFIG.MODE
     - [0]
     - 0 TD-SCDMA, 1 GSM
   * - CONFIG.TSC
     - [6:4]
     - training sequence code 0 to 7 (GSM)
   * - CONFIG.CODE_SELECT
     - [9:8]
     - midamble code and GRAM rows 0 to 3 (TD-SCDMA)
   * - CONFIG.OFFSET
     - [19:12]
     - first window sample used, 0 to 255, reset 16. In TD-SCDMA an offset
       above 128 always drops the window.
   * - CONFIG.SHIFT
     - [27:24]
     - correlation rounding shift 0 to 15 (TD-SCDMA)
   * - THRESHOLD
     - [31:0]
     - unsigned tap power below which a tap is set to 0. 0 keeps every tap.
   * - STATUS.BUSY
     - [0]
     - a slot runs, from its start until its record is complete in OUT. The
       bit is registered, so it rises and falls one core_clk cycle late. A
       dropped window does not set it.
   * - STATUS.RECORD_PENDING
     - [1]
     - OUT holds a record whose last word has not been accepted, from the
       end of the slot's estimator pass
   * - STATUS.START_PENDING
     - [2]
     - a START waits for a slot
   * - STATUS.CORE_READY
     - [3]
     - the core_clk domain is out of reset
   * - STATUS.BANK_HELD
     - [5:4]
     - bit b is the core's busy level for capture bank b, 1 from the moment
       the core finds the window until the bank is released
   * - SLOTS_DONE
     - [15:0]
     - counts records whose last word has been accepted, wraps at 2^16
   * - DROPS.DROP_SHORT
     - [7:0]
     - windows dropped as too short, saturates at 255
   * - DROPS.DROP_LONG
     - [15:8]
     - windows dropped as too long, saturates at 255
   * - DROPS.DROP_CUT
     - [23:16]
     - windows cut by dfe_rst_n, saturates at 255
   * - STALLS
     - [15:0]
     - slots whose deconvolution or pseudo-inverse pass waited for the
       output, saturates at 65535
   * - IRQ_STATUS.RECORD_DONE
     - [0]
     - set when the last word of a record is accepted
   * - IRQ_STATUS.DROPPED
     - [1]
     - set on every drop
   * - IRQ_STATUS.START_IGNORED
     - [2]
     - set when a START is written while one is pending
   * - SLOT_CYCLES
     - [15:0]
     - core_clk cycles of the last slot, from the cycle in which its
       estimator starts through the cycle in which its record is complete in
       OUT, both counted, saturates at 65535. A slot that does not wait for
       OUT reads 20,908 in TD-SCDMA and 352 in GSM at LANES = 2, and 15,579
       and 357 at LANES = 3.
   * - CODE[k][w]
     - [31:0]
     - chip t of code k in bits [2(t mod 16) + 1 : 2(t mod 16)] of word
       t div 16, 2-bit value c(t)
   * - GRAM[n]
     - [31:0]
     - g(t) of code k at n = 128k + t, {Q[15:0], I[15:0]}
   * - PINV[n]
     - [63:0]
     - four pseudo-inverse coefficients, as Channel estimator
       specification, section Memory maps, gives

STATUS is sampled from the core_clk domain and can be one axil_clk cycle
old. The counters, RECORD_DONE and DROPPED take their events from the
core_clk domain. An event reaches them at the first axil_clk rising edge
after the core_clk edge at which it occurs (for RECORD_DONE, the edge that
takes the last word).

irq is a register that is 1 when some bit is 1 in both IRQ_STATUS and
IRQ_ENABLE. It follows a change of either register one axil_clk cycle
later.

Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Requests that meet
     - Outcome
   * - AXI4-Lite write and read both pending at the edge at which the idle
       port chooses
     - The write goes first, then the read, which returns the written value.
   * - AXI4-Lite write first pending after the idle port has chosen a read
       (in the cycle in which s_axil_arready is 1, or later)
     - The read goes first and returns the value from before the write, then
       the write. Neither is lost or repeated.
   * - GRAM or PINV access while STATUS.BUSY is 1, or in the core_clk cycle
       in which a slot starts
     - SLVERR, no effect, read data 0. Software loads GRAM and PINV with
       ENABLE 0 and BUSY 0.
   * - GRAM or PINV access in progress when core_rst_n is asserted
     - The access completes with SLVERR and read data 0. An assertion within
       2 axil_clk cycles before the response rises can instead let the
       access complete normally. A write may or may not have taken effect.
   * - Access accepted after core_rst_n is asserted and before the ready
       outputs fall (up to 2 axil_clk cycles)
     - A register or CODE access completes normally. A GRAM or PINV access
       completes with SLVERR.
   * - Write of CONFIG, THRESHOLD or CODE during a slot
     - Takes effect at the next slot. A slot copies the registers as they
       stand before the core_clk edge of its start.
   * - Several writes to CONFIG, THRESHOLD or CODE around a slot start
     - The slot uses each register as it stood at its start, which can mix
       old and new words of a code. Software changes them while ENABLE is
       0, or between windows.
   * - Write of CMD.START while START_PENDING is 1
     - Ignored, IRQ_STATUS.START_IGNORED set.
   * - START pending while ENABLE is 1
     - The next slot consumes it.
   * - IRQ_STATUS write 1 to clear and a new event of the same bit in the
       same cycle
     - The bit stays set.
   * - Read of a counter, STATUS or IRQ_STATUS in the cycle of an update
     - Order free. The read returns the value before or after it.
   * - m_axis_tready 0 when the next slot needs OUT
     - The next slot's deconvolution or pseudo-inverse pass waits until the
       record's last word is accepted, and STALLS counts it once.
   * - New packet while both banks are held
     - s_axis_tready is 0 outside a window until a bank is free, so the
       packet waits at the sender.
   * - Two windows complete before either slot starts
     - Processed in arrival order.
   * - Window longer than 256 beats, shorter than the offset allows, or cut
     - Dropped and counted as the sample stream section gives.
   * - dfe_rst_n while a complete window waits for the core
     - The window is kept and processed.
   * - dfe_rst_n in the middle of a packet
     - The window is dropped (DROP_CUT), and beats are discarded until one
       carries s_axis_tuser.

Resets
======

Each reset is active low and asserted asynchronously. Its minimum length is
given in Channel estimator specification, section Resets. No port accepts a
transfer while its own domain, or a domain that it hands data to, is in
reset.

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - Port
     - dfe_rst_n asserted
     - core_rst_n asserted
     - axil_rst_n asserted
   * - s_axis_tready
     - 0 at once
     - 0 after 2 to 3 dfe_clk cycles
     - unaffected
   * - m_axis_tvalid
     - unaffected
     - 0 at once
     - unaffected
   * - s_axil_awready, s_axil_wready, s_axil_arready
     - unaffected
     - 0 within 2 axil_clk cycles
     - 0 at once
   * - s_axil_bvalid, s_axil_rvalid
     - unaffected
     - a response in progress completes
     - 0 at once
   * - irq
     - unaffected
     - unaffected
     - 0 at once
   * - Ready again after release
     - s_axis_tready within 4 dfe_clk cycles
     - s_axis_tready within 3 dfe_clk cycles, the register port's ready
       outputs within 4 axil_clk cycles
     - the register port after the fourth axil_clk rising edge, as given
       below

After axil_rst_n is released with test_mode = 0, the axil_clk rising edges
are counted from edge 1, the first one after the release. A release within
the recovery time of the reset synchronizer before an edge can be counted
from the next edge instead. With the core_clk domain out of reset
(STATUS.CORE_READY = 1) at edge 3, s_axil_awready, s_axil_wready and
s_axil_arready are 0 at edges 1 to 4 and can first be 1 in the cycle after
edge 4, so no transfer is accepted before edge 5. A request that is pending
at edge 4 is chosen there and accepted exactly at edge 5 (the write, if both
are pending), and a later one as the section Register port gives. The
synchronizer releases at edges 1 and 2, the port sees core_ready at edge 3
and chooses at edge 4. The ready outputs thus rise between 3 and 4 axil_clk
cycles after the release, and the first transfer is accepted between 4 and 5
cycles after it.

s_axis_tready also needs a free bank. A transfer that is offered in the
first cycle after a release is held by the sender and accepted when the port
is ready. Beats accepted between the assertion of core_rst_n and the fall of
s_axis_tready are stored normally. With test_mode = 1 the resets bypass their
synchronizers, so each acts straight from its pin, on release as well.

A transaction in progress on the register port when axil_rst_n is asserted
is abandoned, so the AXI4-Lite master must be reset with it. A record cut by
core_rst_n ends without m_axis_tlast, and no word of it is sent after the
release, so the receiver must be reset with core_rst_n. What each reset
does to the slots in progress, the pending windows and the registers is given
in Channel estimator specification, section Resets.
