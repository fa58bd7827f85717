=======================
cuyahoga-ifc interface
=======================

This document gives what you see at the ports and registers of
``cuyahoga_ifc``. The arithmetic behind the values is in the specification.

Ports
=====

All outputs are driven by registers. Samples and errors are two's
complement.

.. list-table::
   :header-rows: 1
   :widths: 24 7 8 11 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk_core
     - in
     - 1
     -
     - 140 MHz core clock, 156.25 MHz in the release 1.3 grade
   * - rst_core_n
     - in
     - 1
     - async
     - Core reset, active low
   * - clk_adc
     - in
     - 1
     -
     - 100 MHz converter clock
   * - rst_adc_n
     - in
     - 1
     - async
     - Converter-side reset, active low
   * - clk_ring
     - in
     - 1
     -
     - 25 MHz register ring clock
   * - rst_ring_n
     - in
     - 1
     - async
     - Ring reset, active low
   * - clk_scan
     - in
     - 1
     -
     - 50 MHz test clock
   * - adc_main_i, adc_main_q
     - in
     - 12 each
     - clk_adc
     - Main branch sample
   * - adc_main_valid
     - in
     - 1
     - clk_adc
     - Main sample present
   * - adc_div_i, adc_div_q
     - in
     - 12 each
     - clk_adc
     - Diversity branch sample
   * - adc_div_valid
     - in
     - 1
     - clk_adc
     - Diversity sample present
   * - dem_out_i, dem_out_q
     - out
     - 16 each
     - clk_core
     - Combined sample, 3 fractional bits relative to the ADC LSB. While
       dem_out_valid is low, the last sample sent, or 0 if none has been
       sent since rst_core_n was released. 0 while rst_core_n is asserted.
   * - dem_out_valid
     - out
     - 1
     - clk_core
     - Combined sample present. 0 while rst_core_n is asserted.
   * - dem_err_i, dem_err_q
     - in
     - 10 each
     - clk_core
     - Slicer error, decision minus received sample (decision - y/8), LSB
       equal to one ADC LSB
   * - dem_err_valid
     - in
     - 1
     - clk_core
     - Error present
   * - ring_in_frame, ring_in_data
     - in
     - 1 each
     - clk_ring
     - Ring input
   * - ring_out_frame, ring_out_data
     - out
     - 1 each
     - clk_ring
     - Ring output. 0 while rst_ring_n is asserted.
   * - test_mode
     - in
     - 1
     - static
     - 1 in both test modes
   * - test_capture_adc
     - in
     - 1
     - static
     - In capture, 1 pulses the clk_adc controller and 0 the clk_core one
   * - scan_en
     - in
     - 1
     - clk_scan
     - Scan shift enable
   * - scan_in
     - in
     - 8
     - clk_scan
     - Chain inputs
   * - scan_out
     - out
     - 8
     - clk_scan
     - Chain outputs, tied low in the RTL and driven by the last flop of
       each chain in the layout

Converter side
--------------

A clk_adc cycle with adc_main_valid or adc_div_valid high is one sample
slot. The slot is written to both bulk-delay buffers, and a branch whose
valid is low in that slot contributes a zero sample. A cycle with both
valids low is no slot and produces no output. You can present a slot in
every clk_adc cycle.

Demodulator side
----------------

Every slot produces one combined sample, once the validity rule of the
specification is met after a restart of the reader. dem_out_valid marks
each combined sample for one clk_core cycle, and the rate of samples sent
equals the rate of slots, up to 100 MS/s.

Between samples dem_out_i and dem_out_q hold the last sample sent, so the
32 wires to the demodulator change only with a sample. After a core reset
they are 0 until the first sample. This holds from release 1.2 on. In
release 1.1 they carry no defined value while dem_out_valid is low, and
you must not read them then.

The first sweep after an acquisition starts is computed on a snapshot of
512 samples that begins with the ninth dem_out_valid pulse counted from
the start, which for a converter reset is the first pulse of the
restarted stream. This holds at every phase of clk_adc to clk_core from
release 1.4.1 on, and you see it in PEAK_LAG, PEAK_MAG, PEAK_PREV and
PEAK_NEXT after the first sweep. In releases 1.1 to 1.4 the snapshot
begins with the tenth pulse where the ninth comes in the clk_core cycle
right after the eighth, and with the ninth otherwise. Later snapshots
start in the same way in every release.

If dem_out_valid is high in cycle c, the block expects the error for that
sample in cycle c + ERR_LATENCY, with ERR_LATENCY clamped to 8 to 32. You
must present dem_err_valid = 1 exactly in those cycles. CONTROL.err_negate = 1
inverts the error at the input register, for a demodulator that gives
received minus decision.

Acquisition time of release 2.0
-------------------------------

Release 2.0, the four-SRAM derivative, has the ports, registers, reset
values and outcomes of release 1.4.1, and everything in this document
holds for it as written. What you see change is the length of a sweep.
The correlator bank reads the snapshot over two cycles and leaves an idle
cycle between passes, so each sweep at L = 2 takes 129 clk_core cycles
more.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure at 140 MHz
     - Release 1.4.1
     - Release 2.0
   * - Sweep, from its start to the peak
     - 33,166 cycles, 236.9 us
     - 33,295 cycles, 237.8 us
   * - First confirmation after the start of acquisition, first two
       peaks in agreement
     - about 479 us
     - about 481 us

PEAK_LAG, PEAK_MAG, PEAK_PREV and PEAK_NEXT therefore update later after
each sweep, and STATE reaches TRACK, with the delays set and the weight
restarted, about 1.8 us later than in release 1.4.1. The samples at
dem_out and the values that the registers take are those of release 1.4.1.

Register ring
=============

Frame
-----

A frame is 40 bits, carried MSB first on ring_in_data while ring_in_frame is
high for exactly 40 consecutive clk_ring cycles. Two frames are separated by
at least one cycle with ring_in_frame low.

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 54

   * - Frame bit
     - Field
     - Width
     - Meaning
   * - 0 to 1
     - op
     - 2
     - 00 none, 01 read, 10 write, 11 done
   * - 2 to 7
     - hop
     - 6
     - Nodes still to pass before the target
   * - 8 to 15
     - addr
     - 8
     - Register address
   * - 16 to 23
     - gap
     - 8
     - Spare time between address and data, passed on unchanged
   * - 24 to 39
     - data
     - 16
     - Write data, or read data on the way back

Frame bit 0 is the first bit on the wire (op bit 1).

Node
----

The node forwards every frame on ring_out_frame and ring_out_data exactly
20 clk_ring cycles after it arrives. It holds the header (op, hop and addr)
once frame bit 15 is in, and rewrites op and hop as frame bit 0 leaves,
which is when frame bit 18 has arrived.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Frame received
     - Frame sent
   * - op 01 or 10, hop = 0
     - Executed here. It leaves with op = 11. A read leaves with the
       register's value in its data field, a write with its data unchanged.
   * - op 01 or 10, hop not 0
     - Not executed. It leaves with hop - 1.
   * - op 00 or 11
     - Unchanged
   * - 18 bits or fewer
     - Not executed, forwarded exactly as it came
   * - 19 to 39 bits, op 01 or 10
     - Not executed. op and hop are rewritten as for a whole frame (op = 11
       at hop 0, hop - 1 otherwise), and the other bits pass as they came,
       with no read data inserted.
   * - 19 to 39 bits, op 00 or 11
     - Not executed, forwarded exactly as it came
   * - ring_in_frame stays high beyond 40 bits
     - The first 40 bits are handled as a frame, later bits are forwarded
       unchanged
   * - Already running when rst_ring_n is released
     - Not decoded, forwarded unchanged

Note that a read or write cut short at hop 0 comes back with op = 11 like
an executed one, so you must check the length of every reply frame.

A write reaches the ring-side register on the third clk_ring edge after
its last bit, counting the edge that samples the last bit as the first. A
read of an unknown address returns 0, and a write to it is ignored. A
write to a status address is ignored. Both are still executed frames and
leave with op = 11.

Settings registers
------------------

Settings are 16-bit registers that you can read and write. Unused bits read
0 and ignore writes. Where a field has a clamp, it reads back the value
written, and only the copy sent to the core is clamped. The values listed
are the reset values.

.. list-table::
   :header-rows: 1
   :widths: 8 22 18 12 40

   * - Addr
     - Name
     - Bits
     - Reset
     - Meaning and clamp
   * - 0x00
     - CONTROL
     - [0] acq_enable
     - 1
     - Acquisition enabled
   * -
     -
     - [1] track_enable
     - 1
     - Delay loop runs in TRACK
   * -
     -
     - [2] lms_enable
     - 1
     - Weight loop runs in TRACK
   * -
     -
     - [3] err_negate
     - 0
     - Negate dem_err at the input register
   * -
     -
     - [4] manual_delay
     - 0
     - Delays from the manual registers, state IDLE
   * -
     -
     - [5] manual_weight
     - 0
     - Weight from WEIGHT_INIT
   * -
     -
     - [8] reacquire
     - 0
     - Write 1 to request reacquisition. Reads 0.
   * - 0x01
     - MANUAL_DELAY_MAIN
     - [7:0]
     - 8
     - Dm in manual mode, above 240 acts as 240
   * - 0x02
     - MANUAL_DELAY_DIV
     - [7:0]
     - 8
     - Dd in manual mode, above 240 acts as 240
   * - 0x03
     - MANUAL_FRACTION
     - [7:0]
     - 0
     - mu in manual mode, 1/256 sample
   * - 0x04
     - WEIGHT_INIT_I
     - [15:0]
     - 0
     - Initial or manual weight, Q2.14
   * - 0x05
     - WEIGHT_INIT_Q
     - [15:0]
     - 0
     - Initial or manual weight, Q2.14
   * - 0x06
     - ERR_LATENCY
     - [5:0]
     - 16
     - Error latency in clk_core cycles, below 8 acts as 8, above 32 as 32
   * - 0x07
     - LMS_STEP
     - [3:0]
     - 4
     - Left shift of the LMS product
   * - 0x08
     - LOOP_GAIN
     - [3:0] KP, [7:4] KI
     - 3, 6
     - Right shifts of the proportional and integral paths
   * - 0x09
     - TRACK_WINDOW
     - [3:0]
     - 10
     - Window of 2^TRACK_WINDOW valid samples, below 6 acts as 6, above 14
       as 14
   * - 0x0A
     - FADE_LEVEL
     - [15:0]
     - 256
     - Fade when either power is below this. Must not be above
       RECOVER_LEVEL.
   * - 0x0B
     - RECOVER_LEVEL
     - [15:0]
     - 512
     - Recovery level for both powers
   * - 0x0C
     - RECOVER_HOLDOFF
     - [15:0]
     - 1024
     - Valid samples at or above RECOVER_LEVEL before recovery
   * - 0x0D
     - POWER_SHIFT
     - [3:0]
     - 8
     - Power average shift, 0 acts as 1, above 12 as 12

Status registers
----------------

Status registers are read-only and refreshed continuously from clk_core.
A read returns the ring-side copy, which is at most about 2 us old. The 16
bits of one read always come from one status update. Unused bits read 0,
so signed fields narrower than 16 bits are not sign-extended.

The ring-side copy is cleared by rst_ring_n and reads 0 until the first
status update arrives, a few clk_ring cycles after both resets have
released. While rst_core_n is asserted, no update is sent, and a read
returns the copy of the last update before the core reset.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Addr
     - Name
     - Bits
   * - 0x10
     - STATE
     - [2:0] state (0 IDLE, 1 ACQUIRE, 2 CONFIRM, 3 TRACK, 4 FADE),
       [3] fade, which the state follows one clk_core cycle later,
       [4] locked
   * - 0x11
     - TAU_INT
     - [8:0] floor(tau), signed
   * - 0x12
     - TAU_FRAC
     - [7:0] mu
   * - 0x13
     - DELAY_MAIN
     - [7:0] Dm
   * - 0x14
     - DELAY_DIV
     - [7:0] Dd
   * - 0x15
     - WEIGHT_I
     - [15:0] weight, Q2.14
   * - 0x16
     - WEIGHT_Q
     - [15:0] weight, Q2.14
   * - 0x17
     - PEAK_LAG
     - [8:0] peak lag of the last sweep, signed
   * - 0x18
     - PEAK_MAG
     - [15:0] mag(p) bits 26:11
   * - 0x19
     - PEAK_PREV
     - [15:0] mag(p-1) bits 26:11
   * - 0x1A
     - PEAK_NEXT
     - [15:0] mag(p+1) bits 26:11
   * - 0x1B
     - POWER_MAIN
     - [15:0] main branch power
   * - 0x1C
     - POWER_DIV
     - [15:0] diversity branch power
   * - 0x1D
     - ERR_MISMATCH
     - [15:0] saturating count of error cycles that did not match the
       expected latency
   * - 0x1E
     - ACQUISITIONS
     - [15:0] saturating count of acquisition starts
   * - 0x1F
     - TRACK_PROMPT
     - [15:0] prompt magnitude of the last tracking window, bits 26:11.
       Reads 0, because the two lanes built have no prompt lag.

The counters ERR_MISMATCH and ACQUISITIONS are cleared by rst_core_n.

Settings and status transfer
----------------------------

The ring-side settings registers are copied into a held bank, and a request
toggle crosses to clk_core. The core copies the whole bank and returns an
acknowledge toggle. The core therefore changes all its settings at once,
and always to a set that the ring side held at one moment. A transfer
starts on the clk_ring cycle after the write and ends well before the next
frame can deliver a write. Status crosses the other way in the same
manner, continuously.

The reacquire command crosses as a toggle bit inside the settings bank,
and the core acts on each bank in which the toggle has changed. The first
bank after a core reset only sets the core's reference for the toggle, and
a ring reset returns both the ring's toggle and that reference to 0, so
neither reset reads as a command. A command written while rst_core_n is
asserted, or before the core has its first bank, is therefore dropped. The
core starts acquisition after its reset in any case.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - A ring write during a settings transfer
     - The bank is marked dirty, and a new transfer starts when the
       acknowledge returns. The core ends with the last written values,
       taken in write order. It can see the bank in flight first, which
       holds the earlier writes only.
   * - Two reacquire commands in one bank
     - Cannot happen while the core runs, because every transfer ends
       before the next frame can deliver a write. Commands written while
       rst_core_n is asserted are dropped.
   * - A read and a write of one 2P entry
     - Cannot happen. The writer leads every entry read by 1 to 250
       entries, and no entry is read in the cycle in which it is written.
   * - A sweep read and a capture write of one snapshot macro
     - Cannot happen up to release 1.4.1, where the sweep and the capture
       use different macros of a pair. In release 2.0 the read is made
       first and the write in the next cycle. Nothing of this is seen at
       the ports, since every snapshot holds the samples captured and
       every sweep gives the results of release 1.4.1.
   * - dem_err_valid differs from the expected latency
     - ERR_MISMATCH is incremented, saturating at 65535, and the weight is
       not updated in that cycle. This holds in every state.
   * - A fade during acquisition (ACQUIRE or CONFIRM)
     - The state becomes FADE and the sweep in progress is abandoned. On
       recovery acquisition restarts from its start, and ACQUISITIONS is
       incremented.
   * - A reacquire command during tracking
     - Acquisition restarts. Dd is set equal to Dm, mu to 0, older
       snapshots are discarded, and the state becomes ACQUIRE. Dm keeps
       its value, and the combined stream goes on.
   * - A reacquire command in FADE
     - Acquisition starts, and since the fade flag is still set the state
       becomes FADE again one cycle later, now as a fade entered from
       ACQUIRE. STATE.locked is 0, ACQUISITIONS is incremented, and on
       recovery acquisition starts again and ACQUISITIONS is incremented
       once more.
   * - Events of the supervisor in one clk_core cycle
     - Taken in the order that the specification gives under Branch
       power, fade and the supervisor. Only the first acts.
   * - A reacquire command in IDLE
     - Ignored
   * - A reacquire command in the bank that ends IDLE
     - One start of acquisition. The command reaches the supervisor in the
       clk_core cycle in which the rest of its bank does, and meets the
       start from IDLE there, so ACQUISITIONS is incremented once.
   * - A write of a status address
     - Ignored. The frame leaves with op = 11.
   * - A frame cut short
     - Not executed. No register changes, and no read data is inserted.
       op and hop are rewritten if the frame reached 19 bits (see
       `Node`_).
   * - A frame already running when rst_ring_n is released
     - Not decoded and forwarded unchanged. The bits that arrived during
       the reset are lost, so the node downstream sees a frame cut short.
   * - rst_ring_n in mid-frame
     - The node and registers return to their defaults at once, ring_out_*
       are 0, and the frame is not executed. A write whose last bit had
       already arrived is undone by the reset. The node downstream sees a
       frame cut short.
   * - rst_core_n in mid-frame
     - The ring side executes the frame as usual. A write reaches the core
       with the whole bank that is sent again after the core's reset. A
       read of a status address returns the last update before the
       reset.
   * - rst_adc_n in mid-frame
     - No effect on the ring

Resets
======

While a domain's reset is asserted, its ports accept nothing: frames,
converter samples and errors are ignored, and its outputs are 0. The
domain leaves reset through its two-flop synchronizer. Counting the clock
edges after the reset pin rises, a sample or error presented at the first
two edges is ignored, one at the third may be ignored, and one from the
fourth edge on is accepted. The ring node must see frame low once before
it decodes a frame, so a frame is decoded if its first bit comes at the
fifth edge or later, may be decoded at the fourth, and passes undecoded
earlier.

After rst_core_n no output is sent until the first settings bank has
arrived, so the demodulator has no error to return. An error presented in
that time counts as a mismatch. The effect of each reset alone and the
minimum lengths (rst_adc_n 8 clk_adc cycles, rst_core_n and rst_ring_n
4 clk_ring cycles) are in the specification.
