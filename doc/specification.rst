==========================
cuyahoga-ifc specification
==========================

The design
==========

cuyahoga-ifc combines the two IF branches of a space-diversity microwave
receiver. It sits in the modem chip between the converter interface and the
demodulator. Both branches arrive as 12-bit I/Q samples at 100 MS/s on
clk_adc. Each branch is written into a bulk-delay buffer and read out in the
clk_core domain (140 MHz). There the diversity branch is delayed by a
fraction of a sample in a Farrow filter, multiplied by a complex weight and
added to the main branch. The sum leaves for the demodulator as 16-bit I/Q
with a valid flag, at most one sample per core cycle and 100 MS/s sustained.

Two loops keep the branches aligned and in phase. A delay discriminator of
L complex correlators measures the differential delay, first by a
correlation sweep over lags of -128 to +128 samples (acquisition) and then
by early-late correlation (tracking). An LMS loop sets the complex weight
from the demodulator's slicer error. A supervisor freezes both loops while
either branch fades, and sequences acquisition into tracking. You reach the
settings and status over a serial register ring on clk_ring.

In normal operation you release the three resets and do nothing else. The
default settings reach the core, acquisition starts with both buffer delays
at 8 samples, and combined samples flow as soon as the buffers hold enough
history. They keep flowing through acquisition. After two sweeps agree, the
block sets the buffer delays from the correlation peak and enters tracking,
where the main delay is held and the diversity delay and fraction follow
the tracking loop while the LMS loop cophases the branches. A fade freezes
both loops, and recovery resumes them.

The block is implemented flat, as one level named ``cuyahoga_ifc``, in IHP
SG13G2 with six of the kit's SRAM macros. Its planned size is the measured
one, 37,983 cells in the routed layout of release 1.1 (section Size). A partition would
add port budgets and a second share of the IR-drop limit and would not
shorten the layout run.

Units and pipeline
==================

Every unit is in the RTL at full size. Module names start with ``ifc_``,
one module per file.

.. list-table::
   :header-rows: 1
   :widths: 22 26 12 40

   * - Unit
     - Module
     - Clock
     - Content
   * - Branch ingress, two copies
     - ifc_ingress
     - clk_adc
     - Input registers of one branch, zero when its valid is low
   * - Write counter
     - ifc_write_counter
     - clk_adc
     - Shared write address of both buffers, 9-bit Gray count of slots written
   * - Bulk-delay read
     - ifc_bulk_read
     - clk_core
     - Four-flop count synchronizer, read addresses, pairing, integer step
   * - Fractional delay
     - ifc_farrow
     - clk_core
     - Cubic Lagrange Farrow filter on the diversity branch, main branch
       delayed to match
   * - Combiner
     - ifc_combiner
     - clk_core
     - y = 8m + w F, rounded and saturated to 16 bits, dem_out registers
   * - Weight loop
     - ifc_weight_loop
     - clk_core
     - Error input registers, 64-entry history, complex multiply, weight
       accumulators
   * - Snapshot capture
     - ifc_snapshot
     - clk_core
     - 8-bit rounding, packing, ping-pong capture into four 1P macros
   * - Correlator bank
     - ifc_correlator_bank, ifc_correlator_lane
     - clk_core
     - L complex multiply-accumulate lanes, diversity tap register, one
       shared magnitude unit
   * - Peak search
     - ifc_peak_search
     - clk_core
     - Largest magnitude of a sweep, its lag and neighbours
   * - Delay loop
     - ifc_delay_loop
     - clk_core
     - tau, PI filter, delay split, loss of lock, manual override
   * - Branch power and fade
     - ifc_power_detect
     - clk_core
     - Leaky power average per branch, fade and recovery
   * - Loop supervisor
     - ifc_supervisor
     - clk_core
     - IDLE, ACQUIRE, CONFIRM, TRACK and FADE states
   * - Register ring
     - ifc_ring_node, ifc_registers
     - clk_ring
     - Frame decode and forward, settings registers, status copy
   * - Settings and status transfer
     - ifc_settings_sync
     - clk_ring, clk_core
     - Held banks with toggle request and acknowledge, both directions
   * - Clock controllers, two copies
     - ifc_clock_controller
     - clk_core or clk_adc, clk_scan
     - Clock gate and clock mux at the root of each fast tree
   * - Reset synchronizers
     - ifc_reset_sync
     - each
     - Asynchronous assertion, two-flop release, test bypass
   * - Wrappers
     - ifc_sram_2p, ifc_sram_1p, ifc_clock_gate, ifc_clock_mux, ifc_sync
     -
     - The only modules that instantiate kit cells or macros

The core pipeline runs every clk_core cycle and carries a valid bit, since
samples arrive at 100 MS/s against 140 MHz (about 1.4 core cycles a sample).
Registers that hold sample history (Farrow taps, diversity tap register,
power averages) advance only on valid samples. Each stage holds at most one
12x12-bit multiply plus an add, or one adder chain of about 24 bits, to meet
7.142 ns at the slow corner. Every output port is driven by a register.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 26 30 24 20

   * - Instance
     - Macro
     - Ports and clocks
     - Content
   * - u_bulk_main, u_bulk_div
     - RM_IHPSG13_2P_256x32_c2_bm_bist (702.83 x 136.97 um)
     - A writes on clk_adc, B reads on clk_core
     - 256 samples of 12-bit I/Q
   * - u_snap_main0, u_snap_main1, u_snap_div0, u_snap_div1
     - RM_IHPSG13_1P_256x32_c2_bm_bist (416.64 x 118.78 um)
     - clk_core
     - 512 samples of 8-bit I/Q, two a word

A bulk-delay word holds I in bits 11:0 and Q in bits 23:12, and bits 31:24
are 0. A snapshot word j holds sample 2j in bits 15:0 and sample 2j+1 in
bits 31:16, with I in the low byte of each half. The wrappers tie the BIST
inputs inactive and A_DLY and B_DLY to 1. Read data is registered at the
macro pins with no logic ahead of the register, because the macro's
clock-to-output takes most of the period (see `SRAM read path`_). The 2P
macro has no conflict handling between its ports, so the bulk-delay reader
keeps the distance rule of `Bulk-delay buffers`_.

Data path arithmetic
====================

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Quantity
     - Format
   * - ADC sample
     - 12-bit two's complement
   * - Slicer error
     - 10-bit two's complement, LSB equal to one ADC LSB, decision minus
       received sample (decision - y/8)
   * - tau
     - 17-bit signed, samples with 8 fractional bits (Q9.8); floor(tau) is
       tau >>> 8 and mu is tau[7:0], unsigned in steps of 1/256
   * - Weight w
     - 16-bit signed I and Q, Q2.14 (16384 is 1.0), the top 16 bits of a
       32-bit signed accumulator per component
   * - dem_out
     - 16-bit signed with 3 fractional bits relative to the ADC LSB (a main
       sample m alone leaves as 8m)

All shifts below are arithmetic and round toward minus infinity. sat\ *N*
saturates to the signed *N*-bit range.

Combiner
--------

Output sample k counts combined samples since the reader last restarted.
Dm is the main buffer delay, Dd the diversity buffer delay and mu the
fraction::

    re = 8*m_i[k-Dm-1] + ((w_i*f_i - w_q*f_q + 1024) >>> 11)
    im = 8*m_q[k-Dm-1] + ((w_i*f_q + w_q*f_i + 1024) >>> 11)
    dem_out_i = sat16(re),  dem_out_q = sat16(im)

where f = F(k) is the Farrow output.

The output registers load only with a sample. While dem_out_valid is low
they hold the last sample sent, and from the release of rst_core_n until
the first sample they hold 0. This is the behaviour of release 1.2. In
release 1.1 the registers loaded the saturated sum in every clk_core
cycle, so dem_out_i and dem_out_q carried no defined value between
samples.

Farrow filter
-------------

The Farrow filter is a cubic Lagrange interpolator on the taps
a = d[k-Dd], b = d[k-Dd-1], c = d[k-Dd-2] and e = d[k-Dd-3], per component::

    g3 = -a + 3b - 3c + e
    g2 = 3a - 6b + 3c
    g1 = -2a - 3b + 6c - e
    h2 = g2 + ((g3 * mu) >>> 8)
    h1 = g1 + ((h2 * mu) >>> 8)
    h0 = (h1 * mu) >>> 8
    F  = sat12(b + ((h0 * 683) >>> 12))

The factor 683/4096 stands for 1/6. With mu = 0, F(k) = d[k-Dd-1], so both
branches carry one extra sample of delay and the delay added to the
diversity branch relative to the main branch is (Dd + mu/256) - Dm = tau.

Rounding to 8 bits
------------------

Snapshots and the tracking correlators use 8-bit samples::

    s8 = sat8((s12 + 8) >>> 4)

Validity
--------

Output k is sent (dem_out_valid = 1) only if k >= max(Dm + 1, Dd + 3),
counted in samples since the last restart of the reader, where Dm and Dd
are the largest values in force when a sample reached the reader since
then. After a core reset these can include the reset values of 8. Earlier
outputs are not sent.

The reader restarts only after a converter reset, and after a core reset
once the first settings bank has arrived. A change of the delays, at the
start of acquisition, at confirmation or in tracking, never restarts it.

Bulk-delay buffers
==================

One write counter (ifc_write_counter) serves both buffers. A sample slot is
written to both buffers in every clk_adc cycle in which adc_main_valid or
adc_div_valid is high. A branch whose valid is low in that cycle writes
zero, so the branches stay aligned and a one-sided loss shows as zero power.
The input pins are registered once (ifc_ingress, one copy per branch) and
then written at the counter's address.

The 9-bit count of slots written crosses to clk_core as a Gray code through
a four-flop synchronizer. This is two stages more than the reset
synchronizer, so that after a clk_adc reset the reader is cleared before a
restarted count arrives.

The reader (ifc_bulk_read) forms output k when the synchronized count shows
sample k written in both buffers. It reads main entry (k - Dm) mod 256 and
the diversity entries that the Farrow taps need. Delays above 240 are
clamped to 240.

Distance between written and read entries
-----------------------------------------

The write pointer leads every entry read by at least 1 and at most 250
entries. The lower bound holds because the reader reads only entries that
the synchronized count covers, and the count reaches clk_core through four
flops after the write. No entry is therefore read in the cycle in which it
is written. The upper bound is 243 entries for the oldest tap
(k - Dd - 3 with Dd at 240), plus at most 7 entries for the Gray register,
the synchronizer and the reader's catch-up after a tap reload. Because 250
is less than 256, no entry is overwritten before it is read, so neither
buffer overflows or underflows.

Delay split
-----------

tau is the delay added to the diversity branch relative to the main branch.
It is split by floor::

    Dd = Dm + floor(tau),   mu = tau[7:0]

In tracking Dm is held at the value set at confirmation, and only Dd and mu
follow tau, so the demodulator's input never slips a sample. A tau that
would take Dd outside 0 to 240 restarts acquisition. tau - u is formed at
22 bits and is not saturated. The result is taken only if the Dd that it
gives lies in 0 to 240, so floor(tau) stays within -240 to +240 and tau
fits its 17 bits. Otherwise tau keeps its value and acquisition restarts. With
CONTROL.manual_delay = 1, Dm, Dd and mu come from MANUAL_DELAY_MAIN,
MANUAL_DELAY_DIV and MANUAL_FRACTION instead.

Integer step
------------

The tap register holds the four newest diversity samples, and for output k
it must hold d[k-Dd] to d[k-Dd-3]. A change of the integer delay is applied
in the tap register on the same output as the new fraction.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change since the last output
     - Tap register
   * - Dd unchanged
     - One new sample is pushed
   * - Dd rose by 1
     - No sample is pushed (taps hold)
   * - Dd fell by 1
     - Two samples are pushed, the second read in a spare core cycle
   * - Any other change of Dd, or any change of Dm
     - All four taps are reloaded (up to four read cycles) before the next
       output

No output is dropped or repeated because of a step. The reader catches up
afterwards, since it can form one output per core cycle and a core cycle is
about 0.71 of a sample period.

Acquisition and tracking
========================

Acquisition
-----------

When acquisition starts, Dd is set equal to Dm, mu is set to 0, older
snapshots are discarded, and both delays are held until confirmation. Dm
keeps its value, which is 8 after a reset. The reader takes the move of Dd
to Dm as a tap reload (see `Integer step`_), not as a restart, so the
combined stream goes on without a gap. Snapshots are taken at the reader's
output, ahead of the Farrow filter, from the pairs (m[k-Dm], d[k-Dd])
rounded to 8 bits.

The first snapshot starts with the ninth output counted from the start of
acquisition, at every phase of the converter clock to clk_core. The
capture is armed in the clk_core cycle of the eighth output, so the ninth
is captured even where it leaves in the next cycle. Back-to-back outputs
come while the reader catches up after a tap reload, and also in steady
flow, because clk_core is faster than the sample rate. After a converter
reset the count starts with the first output of the restarted stream.
This is the rule of release 1.4.1. Releases 1.0 to 1.4 arm the capture
one cycle later, so their first snapshot starts with the tenth output
where the ninth leaves in the cycle right after the eighth (section
Release 1.4.1). Every later snapshot starts as before in all releases.

A snapshot is 512 consecutive pairs, written into the idle buffer of each
ping-pong pair while the other buffer is swept. A sweep computes, for lags
l = -128 to +128, on the 8-bit samples::

    C(l)   = sum over n = 128..383 of m[n] * conj(d[n + l])
    re     = sum(m_i*d_i + m_q*d_q)
    im     = sum(m_q*d_i - m_i*d_q)
    mag(l) = max(|re|, |im|) + (min(|re|, |im|) >> 1)

re and im are exact 26-bit sums. In pass number p the L lanes take lags
-128 + p*L + j (j = 0 to L-1). Lanes beyond +128 are masked in the peak
search, and diversity word addresses stop at 255. A pass takes 256 cycles
plus at most 16 cycles of pipeline, and a sweep takes ceil(257/L) passes.
The peak is the lag of largest magnitude, the smallest lag on a tie. Its
neighbours are mag(p-1) and mag(p+1), or 0 beyond the ends.

Acquisition is confirmed when two successive sweeps, on successive
snapshots, give peaks p1 and p2 with ``|p2 - p1| <= 1``. Otherwise p1 takes
the value p2 and another sweep follows. On confirmation::

    tau = -p2 * 256           (fraction 0)
    Dm  = max(0, p2) + 8
    Dd  = Dm - p2

and the weight restarts from WEIGHT_INIT. For example, a diversity signal
37 samples late peaks at p = +37 and gives tau = -37, Dm = 45 and Dd = 8.

Tracking
--------

In tracking the lanes correlate the live aligned streams at the Farrow
output over windows of 2^TRACK_WINDOW valid samples, which follow each
other from the confirmation. With m8(k) and F8(k) the main sample
m[k-Dm-1] and the Farrow output F(k) of output k, each rounded to 8 bits,
every output k of a window adds m8(k-1) conj(F8(k-2)) to lane 0 (lag -1,
early) and m8(k-1) conj(F8(k)) to lane 1 (lag +1, late). With the two
lanes built there is no prompt lane, so TRACK_PROMPT reads 0. At each
window end, with E = mag(-1) and T = mag(+1)::

    S     = E + T
    n     = position of the leading one of S (0 if S = 0)
    e     = sat12(((T - E) <<< 8) >>> n)       (0 if S = 0)
    integ = sat20(integ + e)
    u     = (e >>> KP) + (integ >>> KI)
    tau   = tau - u

The delay loop runs only in TRACK with CONTROL.track_enable = 1. If
``|e| >= 255`` in four successive windows, lock is lost and acquisition
restarts.

Acquisition time
----------------

L is 2 (``LANES`` in rtl/ifc_pkg.sv), the smallest lane count that the
plan accepts, chosen because the first estimate of 32,000 cells was already
exceeded at L = 2 (runs/lane_count.rst). A sweep takes ceil(257/2) = 129 passes of at most 256 + 16 core
cycles. Confirmation needs the first snapshot (520 samples from the start, or
521 in releases before 1.4.1, about 5.2 us) and at least two sweeps, since the second snapshot is
captured while the first is swept.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sweep
     - Core cycles
     - At 140 MHz
   * - Bound, 129 x (256 + 16)
     - 35,088
     - 250.6 us
   * - Measured by the correlator bank's unit testbench
       (tests/unit/run.sh)
     - 33,166
     - 236.9 us

With the bound, the first confirmation comes at most 5.2 + 2 x 250.6 =
506 us after acquisition starts, if the peaks of the first two sweeps
agree.

Weight loop
===========

The LMS update is, per output whose error arrives::

    p_re = e_i*x_i + e_q*x_q
    p_im = e_q*x_i - e_i*x_q                 (exact)
    acc  = sat32(acc + (p <<< LMS_STEP))     (per component)
    w    = acc[31:16]

where x = F(k) of that output and e is the error at the input register.
CONTROL.err_negate negates the error at the input register, saturating to
-512 to +511.

If dem_out_valid is presented in cycle c, its error is presented in cycle
c + ERR_LATENCY. A history indexed by a free-running cycle counter, 64
entries of (x, valid), supplies x when the error is registered. An error
cycle updates the weight only if dem_err_valid = 1 and the history shows an
output in cycle c. A cycle in which dem_err_valid differs from the history
increments ERR_MISMATCH (saturating) and updates nothing.

The loop runs only in TRACK with CONTROL.lms_enable = 1 and no fade. acc
is loaded with WEIGHT_INIT << 16 on every confirmation. From a core reset
until the loop first runs, acc follows WEIGHT_INIT, because the settings
bank arrives some cycles after the reset is released. With
CONTROL.manual_weight = 1 the weight is WEIGHT_INIT and acc follows it.
When manual_weight returns to 0 the weight holds its value, and does not
follow later writes of WEIGHT_INIT until the next confirmation.

The path from the error pins to the weight register may take at most 5
clk_core cycles. The loop uses 4.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Register
   * - 1
     - dem_err_i, dem_err_q and dem_err_valid at the pins, x from the history
   * - 2
     - Partial products of e x conj(x)
   * - 3
     - Sums p_re and p_im
   * - 4
     - acc, and with it the weight

Branch power, fade and the supervisor
=====================================

For each branch and each valid pair at the reader's output::

    p     = i*i + q*q                                   (24 bits)
    acc32 = acc32 + (((p << 8) - acc32) >>> POWER_SHIFT)  (signed difference)
    power = acc32[31:16]

acc32 is unsigned, and the difference is formed at 34 bits. The largest p
is 2^23 (both components at -2048), for which p << 8 is 2^31. Each step
moves acc32 less than the whole difference, so acc32 never reaches 2^31
and the power is at most 32,767. For a constant-envelope signal of
amplitude A (in ADC LSB) the power settles at A^2/256, so the default
FADE_LEVEL of 256 is an amplitude of 256 and the default RECOVER_LEVEL of
512 an amplitude of about 362. The average settles over about
2^POWER_SHIFT samples.

A fade is declared when either power falls below FADE_LEVEL. It ends when
both powers are at or above RECOVER_LEVEL for RECOVER_HOLDOFF consecutive
valid samples. The fade flag is set by a core reset, since both powers
start from 0.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Code
     - State
     - Behaviour
   * - 0
     - IDLE
     - CONTROL.acq_enable = 0 or CONTROL.manual_delay = 1. The delays hold,
       or follow the manual registers.
   * - 1
     - ACQUIRE
     - First sweep after the start of acquisition
   * - 2
     - CONFIRM
     - Further sweeps until two agree, then TRACK
   * - 3
     - TRACK
     - Delay loop and weight loop run as enabled
   * - 4
     - FADE
     - Entered from ACQUIRE, CONFIRM or TRACK. tau and w are held.

On recovery from FADE, a fade entered from TRACK resumes tracking, and a
fade entered from ACQUIRE or CONFIRM restarts acquisition from its start.
The sweep in progress is abandoned. A reacquire command (CONTROL bit 8
written as 1) restarts acquisition from any state but IDLE. Loss of lock, a
Dd out of range and a converter reset restart acquisition too. STATE.locked
is 1 in TRACK and in a FADE entered from TRACK. ACQUISITIONS counts every
start of acquisition.

Events that meet in one clk_core cycle are taken in this order, and only
the first acts:

#. Acquisition disabled, manual delay, or no settings bank yet: IDLE.
#. A start of acquisition: from IDLE, on a reacquire command, loss of
   lock, a Dd out of range, a converter reset, or recovery from a FADE
   entered from ACQUIRE or CONFIRM.
#. A fade in ACQUIRE, CONFIRM or TRACK: FADE.
#. Recovery from a FADE entered from TRACK: TRACK.
#. Sweep progress and confirmation.

A fade that comes with a confirmation therefore wins, and acquisition
restarts on recovery. A start of acquisition while the fade flag is set
enters ACQUIRE for one cycle and then FADE, unless the fade ends in that
cycle. That FADE counts as entered from ACQUIRE. This is what a
reacquire command does in FADE, and what happens after a core reset until
both branches have power. Each such start adds to ACQUISITIONS, so after
a core reset and the first recovery it reads 2.

Clocks, modes and clock controllers
===================================

.. list-table::
   :header-rows: 1
   :widths: 14 20 22 44

   * - Clock
     - Period
     - Source
     - Sinks
   * - clk_core
     - 7.142 ns (140 MHz)
     - North edge, shared with the demodulator
     - Core logic, B ports of the 2P macros, snapshot macros
   * - clk_adc
     - 10.0 ns
     - West edge, from the converter interface
     - Ingress, write counter, A ports of the 2P macros
   * - clk_ring
     - 40.0 ns
     - North edge
     - Register ring
   * - clk_scan
     - 20.0 ns
     - North edge, test clock
     - Every flop in shift, the ring domain in capture

The three functional clocks are asynchronous to each other. Constraint
clock names start with the name of their master clock (clk_core_occ, for
example), because the specification's limits find clocks by these
prefixes.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - Mode
     - test_mode
     - scan_en
     - Clocking
   * - func
     - 0
     - 0
     - Functional clocks, gates open
   * - shift
     - 1
     - 1
     - Every flop on clk_scan, eight chains
   * - capture
     - 1
     - 0
     - Two full-rate pulses from the controller that test_capture_adc
       selects, the ring domain on clk_scan

There are two clock controllers, u_occ_core on clk_core and u_occ_adc on
clk_adc. Each has an integrated clock gate (ifc_clock_gate, its test enable
tied low) on the fast clock, followed by a clock mux (ifc_clock_mux) whose
select is test_mode & scan_en, so that clk_scan drives the tree in shift.
The gate enable is ~test_mode | pulse. The controller's own flops, a
two-flop scan_en synchronizer and a three-flop pulse shift register, run on
the raw fast clock and are cleared while scan_en is high. After the
synchronized fall of scan_en they open the gate for exactly two fast clock
pulses, in the controller that test_capture_adc selects (1 for clk_adc, 0
for clk_core), so the two controllers never pulse in the same capture.
These five flops in each controller are the only flops that are not scan
flops, and their instance names contain ``u_occ_``.

The mux switches only while both of its inputs are low. The gate is closed
while scan_en is high, and the test protocol holds clk_scan low for one scan
period before and after each change of scan_en, so no pulse is cut short.
clk_ring passes a plain clock mux (u_ring_clock_mux) that selects clk_scan
when test_mode = 1.

Functional clock gates are ifc_clock_gate instances (sg13g2_slgcp_1, with
GATE as enable and SCE as scan_en). They clock the banks that are idle for
long stretches: correlator lane accumulators, snapshot packing, the
weight-loop history, and the settings and status banks. Each gate serves
at most eight flops. The kit's only scan clock gate is a drive-1 cell,
whose edge at eight flops is slower than the 150 ps clock slew limit of
sign-off, so every gate drives one leaf buffer, which drives the flops.
The trees are described in `Clock trees`_.

Resets
======

Each domain has its own active-low reset, asserted asynchronously and
released through a two-flop synchronizer (ifc_reset_sync). In test mode
the pin drives the flops directly. A reset seen from another domain
(rst_adc_n in clk_core, and each side's reset at the other side of the
settings handshake) clears a running flag in its own domain, which passes a
two-flop ifc_sync into the other domain and is applied there as a
synchronous clear. No running flop of one domain is cleared asynchronously
by another domain's reset.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset alone
     - Effect
   * - rst_adc_n
     - The ingress registers and the write counter clear, and the converter
       inputs are ignored. In clk_core the synchronized reset clears the
       reader and restarts acquisition. No output is sent until the
       restarted counts satisfy the validity rule.
   * - rst_core_n
     - All clk_core logic clears, dem_out_* are 0 and dem_err_* are
       ignored. The ring side sees the reset and sends the whole settings
       bank again after release. The core holds its logic idle until that
       bank has arrived. The reader loads its index from the first
       synchronized count, so no stale sample leaves.
   * - rst_ring_n
     - The ring node and the registers return to their defaults,
       ring_out_* are 0 and frames are ignored. After release the default
       bank is sent to the core.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Minimum length
     - Derivation
   * - rst_adc_n
     - 8 clk_adc cycles (80 ns)
     - The counter's Gray output is 0 from the assertion, and the
       four-flop synchronizer and the count register show 0 after at most
       5 clk_core edges (35.7 ns). The synchronized clear in clk_core
       releases at least 2 clk_core cycles after the pin, so a reset of
       35.7 - 14.3 = 21.4 ns is enough for the reader to leave its clear on
       a count of 0. 80 ns is about four times this.
   * - rst_core_n
     - 4 clk_ring cycles (160 ns)
     - The ring side samples the reset through two flops on clk_ring. A
       reset of 160 ns is sampled low by at least three clk_ring edges
       clear of the setup and hold window, so the ring side always sees
       it and sends the bank again.
   * - rst_ring_n
     - 4 clk_ring cycles (160 ns)
     - The core side samples it through two flops on clk_core, which needs
       a little more than one clk_core period (7.142 ns). The ring domain
       itself clears asynchronously. The same 160 ns as rst_core_n gives a
       wide margin.

These lengths hold alone and together. The testbench uses exactly these
lengths.

Crossings
=========

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - From
     - To
     - Signal and scheme
   * - clk_adc
     - clk_core
     - 9-bit Gray write count from a register, four flops per bit
   * - clk_adc
     - clk_core
     - Buffer data through the 2P macros, read only after the count shows
       it written (distance rule)
   * - rst_adc_n
     - clk_core
     - A running flag through a two-flop ifc_sync, synchronous clear of the
       reader and restart of acquisition
   * - clk_ring
     - clk_core
     - Held settings bank, request toggle through three flops, acknowledge
       toggle back through three flops
   * - clk_core
     - clk_ring
     - Held status bank, the same handshake in the other direction
   * - rst_core_n, rst_ring_n
     - the other side of the handshake
     - A running flag through a two-flop ifc_sync, synchronous clear of the
       handshake flops
   * - scan_en
     - clk_core, clk_adc
     - Two-flop synchronizer inside each clock controller

A bank's data is copied only after its request toggle has passed the
synchronizer, and is held until the acknowledge returns. Each side's running
flag passes two flops and the toggles pass three, so a reset of the far
side is seen no later than the toggle change that it causes. The paths of the
bank data and of the macro data are bounded by a maximum delay, never cut
by a false path. test_mode and test_capture_adc are static.

Floorplan and budgets
=====================

Outline
-------

Utilization is the cell and macro area over the core area. The floorplan
stage (flow/floorplan.tcl, with its figures in flow/settings.tcl) derives
the outline from the synthesized netlist. It adds the area that the scan
flops will add, grows the cells by the allowance for the ties, buffers and
resizing of placement, grows them again by the growth from the placed to
the routed layout, and divides by the target utilization, since the 53%
counts the cells after scan, the clock tree and repair. Both growths are
measured on the layout flow as it stands.

Release 1.0 measured an allowance of 4.3% (639,700 to 667,200 um2 on the
first full netlist) and a growth of 9.0% (666,759 to 726,736 um2 on the
first whole sign-off, runs/signoff_1.rst). The flow of release 1.1, with
its shared ties, new clock trees, setup repair only on failing paths and
power recovery, came out at 50.7% on the release 1.0 outline, under the
52% that the 53% rule allows, so release 1.1 has its own outline. On the
outline from its first measurement (3.4% and 3.2% on the release 1.0
outline) the flow measured 3.86% (640,240 to 664,970 um2) and 3.02%
(664,970 to 685,034 um2), which give the same outline again.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Release 1.0
     - Release 1.1
   * - Netlist cells
     - 554,702 um2
     - 554,702 um2
   * - Scan flops, added area
     - 85,538 um2
     - 85,538 um2
   * - Placement allowance
     - 4.3%, 27,530 um2
     - 3.86%, 24,713 um2
   * - Tree and repair growth
     - 9.0%, 60,099 um2
     - 3.02%, 20,082 um2
   * - Two 2P macros (702.83 x 136.97 um) and four 1P macros
       (416.64 x 118.78 um)
     - 390,487 um2
     - 390,487 um2
   * - Total
     - 1,118,356 um2
     - 1,075,522 um2
   * - Core at 53% utilization
     - 2,110,106 um2
     - 2,029,287 um2

The die, not the core, is 1.5:1. The core is the die less a margin of
10.08 um east and west and 11.34 um north and south, which keeps the rows
and tracks on the die's grid. The die height h therefore solves
(1.5 h - 2 x 10.08) x (h - 2 x 11.34) = core area, and the core is then
snapped to whole rows (3.78 um) and sites (0.48 um).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Outline
     - Release 1.0
     - Release 1.1
   * - Die, 1.5:1
     - 1808.64 x 1205.82 um
     - 1769.28 x 1179.36 um
   * - Die area
     - 2,180,894 um2
     - 2,086,618 um2
   * - Core
     - 313 rows of 3726 sites, 1788.48 x 1183.14 um
     - 306 rows of 3644 sites, 1749.12 x 1156.68 um
   * - Utilization of the placed layout
     - 50.00%, 667,556 um2 of cells
     - 52.17%, 664,970 um2 of cells
   * - Utilization of the routed layout
     - 52.78%, 726,417 um2 of cells
     - 53.16%, 685,034 um2 of cells

The specification's goal on die area follows the outline of the release.
The aspect goal, 1.49 to 1.51, is the same for both.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Release
     - Die area goal
     - Reason
   * - 1.0
     - 2,159,000 to 2,203,000 um2
     - The outline derived from the area measured at RTL freeze.
   * - 1.1 and 1.2
     - 2,066,000 to 2,107,000 um2
     - The derived die of release 1.1 within 1%. On the release 1.0
       outline the recovered layout came out at 50.7%, under the
       utilization goal.

The limits now hold the release 1.1 goal, so a rebuild of release 1.0
(commit 744abd3) under them reads its die, 2,180,894 um2, as outside the
goal. Its own sign-off record (runs/signoff_4.rst) stands as it was run.
Release 1.2 is an ECO on the release 1.1 layout and keeps its outline.

The floorplan stage prints the netlist areas and the outline, and the
floorplan check (tests/floorplan_check.tcl) prints the placed utilization,
that utilization grown by the growth from placed to routed, which it holds
to 53% within a point, and the aspect ratio. Sign-off holds the routed
layout's utilization to 53% within a point as a goal. The release 1.0
figures come from the layout of runs/signoff_4.rst, the release 1.1
figures from that of runs/signoff_5.rst.

Size
----

Release 1.1 has 37,983 cells in the routed layout, without the six macros
and the fill cells, from 32,982 cells in the synthesized netlist. Release
1.0 had 39,368. The first estimate of about 32,000 placed cells did not
count the ties, the clock trees and the repair buffers that the kit needs.

Every layout step records the instances and their cells after it, and
flow/cell_origins.py traces each routed cell to the step that made it: a
cell that a step resized or swapped stays with the step that made it. It
writes runs/cell_origins.txt at every make signoff. The first table gives
the routed cells of each step and their area for both releases: release
1.0 from a rebuild of its commit whose final DEF is byte for byte the
released one, and release 1.1 from the layout of runs/signoff_5.rst.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Step that made the cell
     - 1.0 cells
     - 1.0 um2
     - 1.1 cells
     - 1.1 um2
   * - Synthesis, left after the layout
     - 31,349
     - 626,948
     - 31,657
     - 628,918
   * - Global placement, timing-driven rebuffering
     - 2,920
     - 20,203
     - 2,910
     - 19,775
   * - Scan chains: repeaters and lockup latches
     - 41
     - 396
     - 37
     - 370
   * - Ties of the scan stitch (split in 1.0, shared in 1.1)
     - 610
     - 4,427
     - 663
     - 4,812
   * - Port buffers
     - 119
     - 864
     - 119
     - 864
   * - Design repair of placement (slew, capacitance, fanout, ties)
     - 1,199
     - 8,878
     - 311
     - 2,306
   * - Setup repair of placement
     - 657
     - 5,033
     - 0
     - 0
   * - Clock trees: trunks, gate trees or leaves, leaf trees, balance,
       controller and scan-leg delays
     - 1,796
     - 53,262
     - 1,080
     - 18,467
   * - Setup repair after the trees
     - 184
     - 1,731
     - 0
     - 0
   * - Hold repair after the trees, func and shift
     - 375
     - 3,795
     - 364
     - 4,103
   * - Setup repair after global routing
     - 10
     - 80
     - 0
     - 0
   * - Power recovery after global routing
     - 0
     - 0
     - 678
     - 4,213
   * - Hold repair after global routing
     - 103
     - 764
     - 160
     - 1,168
   * - Repair after detailed routing
     - 5
     - 36
     - 4
     - 38
   * - Total
     - 39,368
     - 726,417
     - 37,983
     - 685,034

By kind, the 663 ties of release 1.1 replace 1,474, the 1,080 tree cells
replace 1,796, and the 524 hold buffers stand against 478.

- Ties. Release 1.0 split the constant pins to the kit's fanout of 8 in
  the scan stitch, 610 cells, and the design repair of placement then
  gave each of the SRAMs' 862 constant pins a cell of its own, because its
  wire limit refused the shared ones. Release 1.1 pools the constant pins
  of each polarity after the chains are stitched, gives a tie cell to up
  to eight pins within 80 um of half perimeter, places it clear of the
  macro halos and keeps its net away from every later repair: 663 cells,
  53 above the floor of 610, which the 80 um span costs.
- Clock trees. See `Clock trees`_.
- Setup repair. The table by name pattern that release 1.0 carried gave
  3,676 cells as "setup repair buffers and remapped logic". Traced by step
  they were 2,920 cells of global placement's timing-driven rebuffering
  (1,828 buffers, 1,068 inverters and 24 delay cells), 652 of the setup
  repair of placement (422 buffers and inverters and 230 remapped gates)
  and 104 of the setup repair after the trees. The three setup repairs of
  release 1.0 started at a worst slack of +0.440, +0.769 and +0.773 ns,
  with no failing endpoint, and still resized and rebuffered cells across
  the block. Release 1.1 runs a setup
  repair only when an endpoint is below the setup margin, which on its
  layout is never, and leaves the trade of slack for area to the power
  recovery.
- Power recovery. After global routing, cells on paths with slack are
  downsized and buffers removed until the paths keep 0.4 ns of setup slack
  on the global routes. It removed 843 cells, added 678 and resized 656.
- Hold repair. The narrower spread did not reduce it: 364 buffers after
  the trees (375 in 1.0) and 160 after global routing (103). Of the 252
  hold chains that a trace of the routed netlist followed to a cell input,
  196 lie on the held settings and status banks between the ring and core
  trees and on the Gray count from clk_adc to clk_core. Those crossings carry no hold relation in
  func; in shift, clk_scan clocks both ends and the D pin of a scan flop
  is timed for hold, and on the one such path read in full, from the
  status bank to its copy, the capturing flop's clock arrived 0.09 ns
  after the launching flop's at the fast corner. The flow's hold margin of 0.10 ns,
  which the SRAMs' hold windows need, then holds up these direct
  register-to-register paths. Why the repair after global routing grew
  from 103 to 160 buffers was not examined.

Power by group
--------------

Sign-off's power check gives the power of the workload at the typical
corner by group. Each step below was measured by ``signoff run --only
power`` with its own output folder, on a layout that adds the step to the
one before (runs/release_1p1.rst names each build).

.. list-table::
   :header-rows: 1
   :widths: 32 12 12 12 12 12

   * - Layout
     - Total (mW)
     - Clock
     - Sequential
     - Combinational
     - Macro
   * - Release 1.0
     - 57.792
     - 13.830
     - 23.282
     - 7.711
     - 12.969
   * - Shared ties
     - 57.255
     - 13.299
     - 23.279
     - 7.709
     - 12.967
   * - New clock trees
     - 54.892
     - 10.970
     - 23.282
     - 7.673
     - 12.967
   * - Power recovery to 0.4 ns
     - 54.755
     - 10.967
     - 23.261
     - 7.559
     - 12.967
   * - Derived outline
     - 54.453
     - 10.604
     - 23.248
     - 7.634
     - 12.967
   * - Setup repair only on failing paths (release 1.1)
     - 54.557
     - 10.798
     - 23.251
     - 7.541
     - 12.967

The clock group gives 3.0 mW of the 3.2 mW saved, a fifth of its
release 1.0 figure: 0.5 mW with the ties step, whose placement moved the
old trees, and 2.3 mW with the new trees. The register and macro groups do
not move, since the registers, the SRAMs and the workload are the same.
The combinational group falls by 0.17 mW from release 1.0. Between
the last two builds the clock group moved by 0.19 mW with no change to
the tree flow, from the different placement that the setup repair leaves,
which sets the scale of the build-to-build spread of the clock figure.
Power comes from a simulation without cell delays, so glitch power is
left out.

Macro placement
---------------

Data flows west to east. The 2P macros sit in the west corners, u_bulk_main
at the south-west with its pins facing north and u_bulk_div at the
north-west with its pins facing south. The converter pins, clk_adc and its
controller lie on the west edge between them. The snapshot macros sit in the
east corners, u_snap_main0 and u_snap_main1 along the south edge and
u_snap_div0 and u_snap_div1 along the north edge, pins facing the center,
the two of a pair 10 um apart. Every pin of these macros is on one long
edge. The bulk-delay read, Farrow filter and supervisor take the west
center, the correlator bank and delay loop the band between the snapshot
pairs, and the combiner and weight loop the east edge beside the
demodulator pins. Halos are 20 um where pins face logic, and the channel
between a 2P macro and a snapshot pair is at least 40 um.

North macro row
---------------

Along the north edge, u_bulk_div stands in the west corner (702.83 um) and
the u_snap_div pair in the east corner (416.64 + 10 + 416.64 = 843.28 um).
In release 1.1's 1749.12 um core this leaves a channel of 203.01 um
between them (242.37 um in release 1.0's 1788.48 um core), which the
floorplan check reports. The 28 north pins are placed
at a 2.4 um pitch over 67.2 um in the middle of the channel, clear of the
10 um side halos. The row needs a core of at least
702.83 + 40 + 843.28 = 1586.11 um, so both snapshot pairs lie flat along
the edges. The floorplan stage would stand each pair rotated in its east
corner only if the core were narrower than that.

Clock trees
-----------

The flow builds the trees in flow/clock_tree.tcl to a skew of 0.30 ns at
the slow corner (cts_max_skew in flow/settings.tcl), half the limit. Each
clock controller is fenced beside its clock pin, u_occ_core below clk_core
in the north channel and u_occ_adc beside clk_adc on the west edge. The
ring clock mux is fenced beside u_occ_core, next to clk_scan.

- Functional clock gates: the kit's only scan clock gate is a drive-1
  cell, whose edge at eight flops is far slower than the clock slew limit,
  so each of the 410 gates drives one leaf buffer for each run of eight
  of its registers, sorted by x, at the centroid of the run (412 leaves). A leaf starts as
  sg13g2_buf_2 and takes the next size while its slowest register edge is
  over 94 ps on the placement's wires, the slew that the tree builder aims
  at for the kit's registers. Every gated branch then has the same depth.
- clk_core: the sinks are halved at their median x and each half at its
  median y, four groups of equal size. A tap sits at the centroid of each
  group, a branch halfway between the two taps of each half and the centre
  halfway between the branches, and a trunk of sg13g2_buf_16 cells, one
  every 400 um at most, runs from the controller's mux to the centre. A
  leaf tree is built below each tap, with clusters of eight sinks at most
  up to 150 um across.
- clk_adc and clk_ring: a tree is built from the output of the controller's
  mux and of the ring clock mux.
- Balance: after the trees, each tap gets delay cells, and then its own
  size, that bring the middle of its registers' arrivals, through the gates
  and leaves, to the latest such middle of the four. Each SRAM clock pin
  gets delay cells up to the earliest register of its tree.
- The controllers' own flops run on the raw fast clock. They get delay
  cells up to the mean arrival of their tree's sinks.
- clk_scan: a test-only leg of sg13g2_buf_8 cells runs from the clk_scan
  pin to each of the three muxes. In shift, each leg gets delay cells until
  the mean arrival of its tree matches that of the latest tree (R12).

Matching tries every delay cell and buffer in each round, keeps the one
that comes nearest the target without passing it by more than 0.02 ns, and
trims the last cell by its size. The trunk, leg, leaf and delay cells are
kept out of later timing repair.

Fewest tree cells
~~~~~~~~~~~~~~~~~

With a fanout of 8 at most, a clock whose d sinks are reached without a
gate and whose gates g drive r_g registers each needs at least

- ceil(d / 8) leaf cells for the sinks without a gate, and ceil(r_g / 8)
  leaf cells below each gate;
- above those, one level of ceil(n / 8) cells for the n leaf cells and
  gates below it, then a level of ceil(n / 8) for those, and so on up to
  a single cell at the root.

For clk_core, d = 2,736 sinks without a gate (the free registers and the
SRAM clock pins) give 342 leaves, its 366 gates need 367 leaves, and the
708 leaves and gates below the upper levels need 89 + 12 + 2 + 1 = 104
cells: 813 in all. The floor counts no cell for the distance between
sinks, for the trunk that carries the clock from the controller across the
die, or for the delay cells that balance the trees. flow/clock_report.tcl
counts the cells on the paths from each clock's sinks to its mux and
writes them against the floor (runs/clock_tree.txt).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock (func)
     - Floor
     - Release 1.0
     - Release 1.1
   * - clk_core
     - 813
     - 1,572
     - 939
   * - clk_adc
     - 13
     - 40
     - 27
   * - clk_ring
     - 96 (97 in 1.1)
     - 171
     - 105

The counts include the SRAM clock pins' and controllers' delay cells, and
on clk_core the trunk, branches and taps. Release 1.1's clk_core tree is
15% over the floor, where release 1.0's was 93% over it; the rest is the
leaf clusters that the distance between sinks leaves with fewer than eight
and the buffers that carry the clock to them. clk_adc's 78 sinks lie along
the west edge, and its tree and the two 2P macros' delay cells stay about
twice the floor. The ring's floor reads 97 on release 1.1's layout, where
the report counts 301 sinks without a gate against 302 on release 1.0's;
the cause of that one sink was not traced. Over all
clocks, release 1.1 has 1,080 tree cells of 18,467 um2 against 1,796 of
53,262 um2.

Cause of the release 1.0 spread
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 met the 0.6 ns limit with 0.435 ns on clk_core, but not the
trees' own 0.30 ns. The arrival at each tree cell of its layout, read on
the extracted parasitics at the slow corner in func, shows where the
spread came from:

- The trunk and H were balanced: the four taps' outputs arrived between
  1.112 and 1.130 ns.
- The trees below the taps were not. The quadrants, split on the core's
  middle lines, held 1,087 sinks in the south-west, 950 in the
  north-west, 1,417 in the south-east and 1,730 in the north-east, and the two east
  trees came out one level deeper (12 cells from the root against 11),
  with mean arrivals of 2.14 and 2.15 ns at their free registers against
  2.02 and 2.06 ns in the west.
- The tree builder clocked the SRAMs early: their clock pins arrived
  between 1.761 and 1.877 ns, before the earliest register at 1.932 ns.
  The registers alone spread over 0.264 ns; the SRAMs took the spread to
  0.435 ns.
- Behind the 410 functional gates the tree builder had built a tree of
  its own for each, 880 cells of 37,282 um2, most of them sg13g2_buf_16,
  which gave the gated branches different depths.

Release 1.1 splits the sinks into groups of equal size, gives every gate
one leaf level, balances the taps on their registers and delays the SRAM
clock pins to their tree, as above.

Insertion delay
---------------

The insertion delay from a clock port to any flop or SRAM clock pin,
controller included, is at most 2.7 ns on clk_core and clk_adc in func and
capture. It balances against the demodulator's and the converter
interface's trees. Insertion is measured at every corner with the late
derate, and the largest figure counts. The insertion-delay script
(tests/clock_insertion.tcl) reads the arrival at every sink of the routed
layout with extracted parasitics, in each mode, and make layout-checks
records its table in runs/.

.. list-table::
   :header-rows: 1
   :widths: 20 22 30 28

   * - Clock
     - Modes
     - Insertion, slow corner, late derate
     - Skew, slow corner, release 1.1 (1.0)
   * - clk_core
     - func, capture
     - 1.99 to 2.22 ns
     - 0.230 ns (0.435 ns)
   * - clk_adc
     - func, capture
     - 1.18 to 1.25 ns
     - 0.070 ns (0.262 ns)
   * - clk_ring
     - func
     - 1.14 to 1.26 ns
     - 0.121 ns (0.100 ns)
   * - clk_scan
     - shift
     - 1.94 to 2.19 ns
     - 0.247 ns (0.435 ns)

The largest insertion, 2.22 ns on clk_core, leaves 0.48 ns of the 2.7 ns
limit. The fast corner gives smaller figures in every mode. The figures
come from runs/clock_insertion.txt, for the layout of runs/signoff_5.rst;
release 1.0's skews are those of runs/signoff_4.rst.

Skew
----

Skew within each domain is at most 0.6 ns. The skew script is the
insertion-delay script above, which compares the late arrivals of one
clock at one corner. Both trees reach both 2P macros, whose A_CLK and B_CLK
pins lie 29.4 um apart. In shift, clk_scan reaches the flops through the
clk_core controller, the ring mux and the clk_adc controller, and the
matched legs hold the spread to the 0.247 ns of the table. The project's
insertion-delay script also fails any clock whose skew at the slow corner
is over the trees' own target of 0.30 ns, which every clock of release 1.1
meets in every mode.

Power grid and IR drop
----------------------

The grid has Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical
straps, which carry the block's supply pins. The SRAMs' Metal4 supply pins
are crossed by Metal5 straps. The block uses no TopMetal2, which belongs to
the chip grid. Signals route on Metal1 to Metal5 and TopMetal1.

Static IR drop is at most 2% of the supply on each rail (24 mV at 1.2 V),
from the feed points where the chip's TopMetal2 straps cross the block's
TopMetal1 straps. The drop in the chip's grid up to those points adds to
the block's, so the chip's own share of its limit must allow for it. The
feed-point assumption is stated in the integration notes.

Measured at the workload's power (54.6 mW at the typical corner) from 138
feed points on VDD and 115 on VSS, the block's drop is 0.076% on VDD and
0.084% on VSS (runs/signoff_5.rst), which leaves nearly all of the 2% to
the chip's levels. Release 1.0 read 0.079% and 0.088% at 57.8 mW from 138
and 120 feed points (runs/signoff_4.rst).

SRAM read path
--------------

The clock-to-output figures below are read from the macros' slow Liberty
(slow_1p08V_125C) in the PDK's sg13g2_sram library.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Arc
     - Table range
     - At 0.19 ns slew, 5 fF
   * - 2P, B_CLK to B_DOUT
     - 5.25 to 5.57 ns
     - 5.33 ns
   * - 1P, A_CLK to A_DOUT
     - 5.13 to 5.44 ns
     - 5.19 ns

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - clk_core path from the 2P macro
     - Time
   * - Period
     - 7.142 ns
   * - Setup uncertainty
     - -0.215 ns
   * - Clock-to-output
     - -5.33 ns
   * - Late derate, 5% of the clock-to-output
     - -0.27 ns
   * - Setup of the capturing scan flop (estimate)
     - -0.40 ns
   * - Left for the wire and the clock skew between macro and register
     - 0.93 ns

The read data is therefore registered at the macro pins, and the register
is placed beside them.

Release 1.2 output hold ECO
===========================

Release 1.2 is the release 1.1 layout with one change of function, made as
an ECO on the routed database: the output registers hold the last sample
between samples (section Combiner). The frozen design stays as it is.
make still builds release 1.1 from rtl/, tb/ and the flow, and its final
DEF is the same file as before. The change lives in eco/ as two patches,
one to the RTL and one to the bench, which make applies to a copy under
build/eco/src. The model and the test cases need no change, because they
give only the samples that are sent.

Making the change
-----------------

The RTL patch gives the output registers an enable, valid_stage, and keeps
the saturated sums as nets of their own (``(* keep *)``), so that synthesis
builds the hold select apart from the saturation. Synthesis of the patched
copy prices wires (tools/README.rst, section ECO synthesis), which builds
each select as one multiplexer. The ECO script, flow/eco_output_hold.tcl,
then works on the routed release 1.1 database:

#. It reads the patched netlist and collects the logic in front of the 32
   output registers. The collection stops at registers, macros and ports,
   which it finds in the database by name, and at the kept nets. A kept
   net is the net that fed the register's D pin in release 1.1. Buffers
   are passed over, since repair builds the trees that the layout needs.
#. It creates those cells, moves each register's D pin to its multiplexer
   and places each new cell at its register, with every cell of the base
   locked. Fill is cleared within 10 um of each new cell so that it finds
   a free site beside the register.
#. It repairs only the new cells and the nets whose pins changed: every
   other cell and net is set dont_touch for the repair. Setup or hold
   repair runs only if an output register is below the flow's margins.
#. It takes the wires off every net whose pins changed, routes them
   incrementally, routes in detail, repairs antennas if the check finds
   any, and fills the rows again.

The script writes its own database, DEF, netlist and cell list into
build/eco/flow, and make builds the GDS, the views and the timing
reports of release 1.2 from them.

Sign-off of the ECO
-------------------

signoff/cuyahoga_ifc_eco.toml signs the ECO layout off against the same
limits, modes, macros, crossings and power workload as the base. Its
design is the patched copy and its synthesized netlist the patched one,
so equivalence proves the ECO layout against the changed function. Its
frozen start is the release 1.1 final DEF as make rebuilds it, which
holds ports, pins, pin order, outline, clock trees and placement. Fill
does not count as a change there. The ECO's own targets are goals:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Goal
     - Reason
   * - cells_added
     - at most 64
     - 32 multiplexers, or what synthesis gives, and at most 32 repair
       cells
   * - cells_moved
     - 0
     - No cell of the base moves
   * - cells_resized
     - at most 32
     - Repair on the touched paths only
   * - nets_rerouted
     - recorded
     - The router also reroutes neighbours of the changed nets

Release 1.3, the 156.25 MHz grade
=================================

A derivative of the chip clocks its demodulator, and with it clk_core, at
156.25 MHz (6.4 ns). Release 1.3 is the block closed at that rate, with
the function of release 1.2, so that it takes release 1.2's place in the
chip unchanged: the same die, the same macro positions and orientations
and the same pin positions. Every other figure of this specification holds
as it stands, clk_adc, clk_ring and clk_scan, the three modes, the port
budgets in ns, insertion, skew, IR drop, layers and throughput among them.
Cycle counts keep their values (the weight loop in five cycles, the error
latency of 8 to 32 cycles, a sweep in about 66,000/L cycles), so they take
less time. Setup uncertainty on clk_core is 3% of 6.4 ns, 0.192 ns.

You build the grade with ``make GRADE=156`` and a target, in
build/grade_156. Its sources are those of release 1.2, rtl/ with
eco/rtl.patch as make assembles them, and its bench is the release 1.2
bench, run at 6.4 ns because the grade's design file gives clk_core that
period. Its hand-off views are in build/grade_156/views, and its sign-off
configuration is signoff/cuyahoga_ifc_156.toml.

Constraints of the grade
------------------------

sdc/period_156.tcl sets the one variable, core_period, to 6.4. The
grade's mode files (sdc/func_156.sdc, shift_156.sdc, capture_156.sdc and
flow_156.sdc) read it and then the block's own mode files. Every bound
that follows clk_core derives from it: the clock's period, its setup
uncertainty (3% of the period rounded up to the picosecond) and the
crossing bound, which is one clk_core period. The grade's design file is
written from the same file by flow/grade_design.py.

Budgets at 6.4 ns
-----------------

The table gives each binding path's budget and its slack at the slow
corner in the grade's functional mode, from the timing reports of the
views (runs/timing_156_func.txt), against release 1.2's at 7.142 ns
(runs/timing_eco_func.txt). Both builds are those of the working tree
recorded in runs/release_1p3.rst.

.. list-table::
   :header-rows: 1
   :widths: 24 40 18 18

   * - Path
     - Budget at 6.4 ns
     - Release 1.2
     - Grade
   * - SRAM read, clock to registered DOUT
     - 6.4 - 0.192 - 5.33 (2P) - 0.27 (5% late derate) - 0.25 to 0.40
       (flop setup) = 0.21 to 0.36 ns for wire and skew, plus the advance
       of the macro clock
     - 1.056 ns
     - 0.480 ns
   * - Farrow filter, worst path from its registers
     - 6.208 ns with setup
     - 0.443 ns
     - 0.361 ns
   * - Error input pins to the first register
     - 6.4 - 3.6 - 0.192 - setup, about 2.3 ns
     - 0.649 ns
     - 0.302 ns
   * - Output registers to dem_out pins
     - 6.4 - 3.2 - 0.192 = 3.0 ns
     - 1.321 ns
     - 1.027 ns
   * - Clock-gate enable, register to GATE pin
     - 6.4 - 0.192 - 0.20 (GATE setup) - 0.29 (CLK to GCLK of the gate)
       = 5.72 ns, about 5.2 ns of logic after clock-to-output and derate
     - 2.576 ns
     - 2.424 ns
   * - Crossing bound between clocks
     - one clk_core period, 6.4 ns
     - 7.142 ns
     - 6.4 ns

The worst path of the grade, 0.088 ns at the slow corner in func and
capture, runs from the supervisor's state register to a product register
of correlator lane 1, through the enable of its bank. Synthesis at 6.4 ns
built the Farrow filter and the combiner faster than at 7.142 ns, so the
Farrow path kept more slack than the 0 ns that its release 1.1 figure
predicted.

Clock-gate enables
~~~~~~~~~~~~~~~~~~

Each gate's enable check is an ordinary setup endpoint, so release 1.2's
sign-off gives its starting slack. At 6.4 ns each gate was expected to
keep its release 1.2 slack less 0.72 ns, the 0.742 ns of shorter period
less the 0.023 ns of smaller uncertainty. The worst gate of each mode:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mode
     - Release 1.2
     - Expected, less 0.72 ns
     - Grade
   * - func
     - 2.576 ns
     - 1.856 ns
     - 2.424 ns
   * - capture
     - 2.576 ns
     - 1.856 ns
     - 2.424 ns
   * - shift
     - 15.049 ns
     - 15.049 ns (clk_scan is unchanged)
     - 15.616 ns

Floorplan of the grade
----------------------

The grade's floorplan stage takes the die from the block's floorplan
DEF instead of sizing it from the netlist's area. The macros and pins are
placed from the die by the block's own settings, so they come out where
the block has them. The floorplan check compares the grade's placed
layout with the block's: the die, each macro's location and orientation,
and every pin's position and layer, supply pins included. It rejects a
copy with dem_err_i[0] moved by ten tracks (make GRADE=156
floorplan-check, run in CI).

The error input leaves about 2.3 ns of the cycle to the first register,
where release 1.2 placed its error registers in the logic they feed. The
grade fixes the 21 registers behind dem_err_i, dem_err_q and dem_err_valid
10 um inside the core in the rows of their pins through global placement,
which draws the negation logic in front of them to the east edge, and then
frees them for legalization.

Each macro's constant pins (BIST, delay select and bit mask) get tie
cells of their own. They are grouped within 40 um, at most eight pins to
a tie, and the tie is placed at the middle of its group, outside the
macro's halo. Release 1.2 shared its ties with the logic, up to 80 um of
pins apart. The tie report (runs/macro_ties_156.txt) measures the nets
that reach a macro on both layouts:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Tie nets that reach a macro
     - Release 1.2
     - Grade
   * - Nets, and nets that also reach logic
     - 155, 46
     - 162, 0
   * - Longest net, half perimeter of its pins
     - 101.9 um
     - 65.1 um
   * - Farthest macro pin from its tie
     - 74.0 um
     - 49.3 um

Clock trees of the grade
------------------------

The trees are built as in the block (section Clock trees), with one
change. The SRAM clock pins on clk_core (B_CLK of the bulk-delay macros,
A_CLK of the snapshot macros) are delayed only up to 0.25 ns before the
earliest register of the tree, where the block delays them up to that
register. The read registers gain that time, and the address and write
paths into the macros, which have several ns to spare, give it up. The
tree builder already hangs the macros early, so none of them needed a
delay cell in the grade, and they came out 0.10 to 0.20 ns ahead of the
earliest register. The registers of clk_core spread by 0.197 ns, within
the trees' own 0.30 ns target, and the whole tree with the macros by
0.395 ns, within 0.55 ns (the target and the advance) and within the
0.6 ns skew limit. Insertion on clk_core is 2.130 ns at the slow corner
with the late derate, against the limit of 2.7 ns (runs/clock_insertion_156.txt,
runs/clock_tree_156.txt).

Repair and power recovery
-------------------------

Setup repair runs at the grade's period, only where a path fails. At
placement the worst path was -0.717 ns, and the repair left 0.23 ns.
After the tree no path failed. Power recovery after global routing keeps
0.40 ns of setup slack, the block's margin, which rests on the extracted
layout reading up to 0.25 ns less slack than the global routes. At the
grade's global route the worst path had 0.237 ns, below that margin, so
the recovery found nothing to take and was undone, and the grade's cells
keep the sizes of the repair. The extracted layout then read 0.088 ns at
sign-off.

Area and power against release 1.2
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Grade
   * - Cells, routed, without macros and fill
     - 38,020
     - 38,545
   * - Cell area (sign-off's cell_area_um2)
     - 685,649 um2
     - 689,510 um2, 0.6% more
   * - Utilization of the final layout
     - 53.19%
     - 53.38%
   * - Cells of synthesis
     - 31,966 (7.142 ns, wire-priced)
     - 33,571 (6.4 ns)
   * - Power, workload, typical corner
     - 54.589 mW
     - 57.868 mW
   * - Clock / sequential / combinational / macro
     - 10.800 / 23.241 / 7.582 / 12.967 mW
     - 11.669 / 25.292 / 8.151 / 12.757 mW
   * - Static IR drop, worst rail
     - 0.084%
     - 0.078%

The grade's cap on cell area is at most 3% over release 1.2, 706,200 um2,
a goal of its sign-off configuration, so that timing is not bought with
area. The utilization goal of 52% to 54% binds first, at about
702,000 um2 on this outline. The workload run lasts 720.5 us at 6.4 ns
against 767.6 us at 7.142 ns and takes 41,694 nJ against 41,904 nJ, so
the power rises because about the same work is done in less time.

Release 1.4, spare cells
========================

Release 1.4 is release 1.2, the function that integrates at 140 MHz, with
islands of spare cells added to its routed layout, so that a fault found
after tape-out can be mended in the metal masks alone. No cell of release
1.2 is moved, resized or removed, fill aside, and the die, macros, pins,
ports, clock trees and the wiring of every other net stay as they are.
Every limit of this specification holds as for release 1.2. You build it
with ``make spares``, in build/spares. The grade of release 1.3 carries no
spares.

Island grid
-----------

The islands stand on a staggered grid over the standard-cell area: rows
200 um apart, points 280 um apart in a row, and every other row shifted
by 140 um. Each point serves a diamond of the core, and the farthest
logic cell of release 1.2 lies 182 um from the nearest point along rows
and columns. The spread of an island's cells takes that to 197.6 um at
most for any spare type (runs/release_1p4.rst), inside the target of
about 200 um. Points beyond the core's edge are drawn in to it, and points
on a macro are left out, which leaves 36 islands. The first row lies
166.67 um above the core's lower edge, and the first point 70 um from its
left edge. tests/spare_distance.py measures the distance for each spare
type on the final layout.

Mix
---

The mix follows the changes that the block has needed. Release 1.2 took
32 two-input multiplexers, one inverter and four buffers to hold the
output registers. The first-snapshot fix of release 1.4.1 takes an
inverter, a NOR2 and an AOI21. Each island therefore carries two
multiplexers, one of each small gate, an XOR2 for a parity or compare,
and one scan flop with reset of the kind that the registers use, which
the one-island trial showed can be wired in (runs/spare_trial.rst).

.. list-table::
   :header-rows: 1
   :widths: 20 25 15 20

   * - Kind
     - Cell
     - Each island
     - Area (um2)
   * - Multiplexer
     - sg13g2_mux2_1
     - 2
     - 36.29
   * - Inverter
     - sg13g2_inv_1
     - 1
     - 5.44
   * - Buffer
     - sg13g2_buf_1
     - 1
     - 7.26
   * - NAND2, NOR2
     - sg13g2_nand2_1, sg13g2_nor2_1
     - 1 each
     - 14.52
   * - AOI21, OAI21
     - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 1 each
     - 18.14
   * - XOR2
     - sg13g2_xor2_1
     - 1
     - 14.52
   * - Scan flop with reset
     - sg13g2_sdfrbpq_1
     - 1
     - 63.50
   * - Tie low, tie high
     - sg13g2_tielo, sg13g2_tiehi
     - 3 and 1
     - 29.03
   * - Island
     -
     - 14 cells
     - 188.70

The 36 islands hold 504 cells and 6,793.1 um2, 0.99% of release 1.2's
cell area of 685,649 um2, against the cap of 1% (6,856 um2). A second
buffer, inverter or NOR2 in each island would pass the cap, so the mix
keeps one of each.

Ties and names
--------------

Every spare input is tied through a tie cell of its island, at most eight
inputs to a tie cell, and the outputs are left open. The flop's clock,
data, scan data and scan enable are tied low and its reset high, so that
it holds and belongs to no chain. Spare instances are named
spare_iNN_KIND and their tie nets spare_iNN_lowK or spare_iNN_highK, and
nothing else begins with spare\_. The fill that the spares free is
closed with fill cells named island_fill_N. The project's scan check
takes a spare flop whose clock is still on a spare tie net as unused.

Placing and routing the spares
------------------------------

flow/spares.tcl opens release 1.2's routed database. A site is free for a
spare where only fill stands and no other net has a Metal1 or Via1 shape
within 0.3 um of the cell. Each signal pin of the spare must also have a
point with no other net's Metal2 within 0.36 um (the Metal2 spacing and
half a via pad), so that the router can reach it. A first placement
without that rule left 45 shorts and spacing faults against held wires
after routing (runs/release_1p4.rst). The cells of an island are placed from the widest
on the free sites nearest the grid point within 60 um, and each tie cell
near the middle of its inputs.

flow/held_route.tcl routes the tie nets in a session of its own, read
from DEF, in which every other net is turned into special wiring, which
the router leaves where it is, on Metal1 to Metal4. flow/splice_routes.py
then copies only the tie nets' wires into the layout's DEF, and
flow/read_final.tcl reads that DEF back for the database, the netlist and
the views. The stage fails on any violation that the router leaves.

Sign-off of release 1.4
-----------------------

signoff/cuyahoga_ifc_spares.toml signs release 1.4 off against the
block's limits, modes, macros, crossings and workload, with the design
and synthesized netlist of release 1.2. Its frozen start is release 1.2's
final DEF, and it keeps ports, pins, pin order, outline, clock trees and
placement and every wiring and via layer, with spare_* excepted because
the spares are added cells, flops and nets. Its goals are no cell moved
or resized, at most 504 cells added and the utilization of 52% to 54%.

Release 1.4.1, the first-snapshot fix in metal only
===================================================

The specification first gave the rule that the first snapshot after an
acquisition starts begins with output 9. In releases 1.0 to 1.4 the
supervisor raises capture_start one clk_core cycle after the eighth
output, and the capture becomes active a cycle after that, so where
output 9 leaves in the cycle right after output 8 the snapshot begins
with output 10. The bench found this after RTL freeze. Release 1.4.1
restores the single rule (section Acquisition). It is release 1.4 with
only wires and vias changed: every cell and fill cell stays in its place.
You build it with ``make metal``, in build/metal.

The change
----------

The RTL change is eco/first_snapshot_rtl.patch on release 1.2's patched
RTL. The supervisor keeps its register capture_start with the same next
state, and drives the snapshot's capture start from a new signal::

    capture_begin = settle_done | (capture_start & (phase != SNAPSHOT))

settle_done is the register's next state in the settle phase, the
condition that counts the eighth output. In the settle phase the
register's own pulse comes a cycle late, when the phase is already
SNAPSHOT, and is masked. Every later capture pulse comes in the sweep
phase and passes unchanged. With the phase coded as SETTLE 0, SNAPSHOT 1
and SWEEP 2, the layout builds the same function from the register's D
and Q nets and the phase bits::

    capture_begin = AOI21(A1 = phase[0], A2 = !phase[1], B1 = NOR2(Q, D))

flow/first_snapshot_edits.tcl finds the registers by name, takes the
island nearest the middle of the pins (spare_i10) and writes the edits:
the inverter on phase[1], the NOR2 on the register's Q and D nets, the
AOI21, and the three gates that read capture_start moved to the AOI21's
output. The scan input of the next flop in the chain stays on the
register. flow/metal_edit.tcl applies them, after checking that its start
is release 1.4's final DEF by the sha256 in flow/release_1p4.sha256, and
stops otherwise. The touched nets lose their wires and are routed on
Metal1 to Metal4 with every other net held, as for the tie nets. No cell
is added, so no buffer or antenna diode can be. The nets are short
enough to need no spare buffer, and the antenna check finds no violation.

The bench change is eco/first_snapshot_bench.patch on release 1.2's
patched bench. Its acquire run releases the converter reset on each of
the five clk_adc edges in a 50 ns window, over which clk_core (7.142 ns)
and clk_adc (10 ns) repeat their relative phase, checks that the five
releases fall in five different fifths of the core period, and checks at
each that the first snapshot starts with output 9. On release 1.2's RTL
it fails at 4 of the 5 phases (tests/first_snapshot_miss.sh).

Layers
------

The new wires lie on Metal1 to Metal4. The net of the register's next
state ran on Metal5 in release 1.4 and is rerouted, so Metal5 and Via4
change as well. TopVia1 and TopMetal1 are unchanged, and the metal
configuration holds them frozen (runs/release_1p4p1.rst).

Sign-off of release 1.4.1
-------------------------

signoff/cuyahoga_ifc_metal.toml signs release 1.4.1 off against the
block's limits. Its design is the fully patched RTL under build/metal/src
and its synthesized netlist that RTL's synthesis, so that equivalence
compares the layout with the changed function. Its frozen start is
release 1.4's final DEF, keeping ports, pins, pin order, outline, clock
trees, placement and base layers, with the unchanged layers listed. Its
goals are no cell added, moved, resized or removed, and the utilization
of 52% to 54%.

Release 2.0, the four-SRAM derivative
=====================================

Release 2.0 is the block for a chip that needs it smaller. Each branch
keeps its snapshot ping-pong in one RM_IHPSG13_1P_512x32_c2_bm_bist in
place of two 256-word macros, so the block carries four macros instead of
six and the macro area falls from 390,487 to 351,973 um2. The function is
release 1.4.1's, with the output hold of release 1.2 and the single
first-snapshot rule, now built into the logic, and the layout carries
spare cells from its first placement. Clocks, modes, ports, pin sides and
every limit of this specification but the die area are those of the
block, with clk_core at 7.142 ns. The sign-off name is
``cuyahoga_ifc_4sram``.

You build the derivative with ``make GRADE=4sram`` and a target, in
build/grade_4sram. ``make GRADE=4sram derivative-sources`` writes its
sources into build/grade_4sram/src: release 1.4.1's fully patched RTL
with derivative/rtl.patch applied on top, and release 1.4.1's bench
unchanged. rtl/, tb/ and the patches in eco/ stay as they are, so
releases 1.1 to 1.4.1 still rebuild byte for byte.

Memories of the derivative
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 30 20 24

   * - Instance
     - Macro
     - Ports and clocks
     - Content
   * - u_bulk_main, u_bulk_div
     - RM_IHPSG13_2P_256x32_c2_bm_bist (702.83 x 136.97 um)
     - A writes on clk_adc, B reads on clk_core
     - 256 samples of 12-bit I/Q, as in the block
   * - u_snap_main, u_snap_div
     - RM_IHPSG13_1P_512x32_c2_bm_bist (416.64 x 191.34 um)
     - One port on clk_core
     - Both snapshot buffers of one branch, 512 samples of 8-bit I/Q
       each, two a word

In the flat netlist the snapshot macros are u_snapshot.u_snap_main.u_macro
and u_snapshot.u_snap_div.u_macro. Address bit 8 selects the buffer of
the ping-pong. The sweep reads the half that the swap last selected, and
the capture writes the other half. Within a half, word j holds samples 2j
and 2j+1 as in the block (section Memories). The wrapper ties the BIST
inputs inactive and A_DLY to 1, as in the block.

A read is a clk_core cycle with A_MEN and A_REN high and A_WEN low, and a
write a cycle with A_MEN and A_WEN high and A_REN low. The wrapper drives
A_REN as the inverse of A_WEN, so A_REN is also high in idle cycles, and
it never drives the two high together, so no write-through is issued.

A read and a write on one port
------------------------------

The sweep reads a snapshot macro at most once in two clk_core cycles,
because two samples share a word. The capture writes a word at most once
in two cycles, because a word takes two valid samples and the core
pipeline carries at most one a cycle. A read and a write can still fall
in the same cycle on the one port of a macro. The read then takes the
port, and the write is made one cycle later from a one-word register.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Requests in cycle c
     - Port in cycle c
     - Port in cycle c + 1
   * - Read only
     - Read
     - Idle, or a new write
   * - Write only
     - Write
     - Idle, or a read
   * - Read and write
     - Read, the write's word held
     - The held write

The cycle after a read carries no read, by the sweep's cadence, and the
cycle after a write carries no new write, by the capture's. A held write
therefore always finds the port free in the next cycle, no write waits
longer than one cycle and none is lost. The main and diversity macros are
read in different cycles, so the main and diversity words of one
capture can reach their macros a cycle apart.

The capture marks a snapshot ready one cycle after its last word is
written, where the block marks it on the same edge. A last word that met a
read is thus in its macro on the edge at which snapshot_ready rises, and
no swap can turn the sweep onto that half before it has arrived. A discard
in the cycle of the last word keeps the snapshot from being marked ready,
and a write still held then goes into the half that the discard has
dropped.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Register in ifc_snapshot
     - Width
     - Content
   * - main_write_wait, div_write_wait
     - 1 each
     - A held write goes to the macro in this cycle
   * - main_wait_data, div_wait_data
     - 32 each
     - Word of the held write, loaded only when a write meets a read
   * - wait_half, wait_word
     - 1, 8
     - Half and word of the last write, shared by both branches
   * - last_word_written
     - 1
     - The last word of a snapshot was written in the previous cycle
   * - main_read_delay, div_read_delay
     - 2 each
     - A read at the macro pins one and two cycles ago
   * - main_read_data, div_read_data
     - 32 each
     - Read registers, loaded two edges after the read

Two-cycle read
--------------

A read is clocked into the macro on one clk_core edge, and its read
register loads on the second edge after it, one edge later than in the
block. The read condition at the macro pins passes a two-flop shift
register, whose last stage enables the clock gates of the read
registers' four 8-bit banks. The correlator bank carries its issue tags
through five stages instead of four, so its taps, products and sums take
the data one cycle later, and the pipeline of a sweep is one cycle longer.

The correlator bank leaves one idle cycle between passes. At L = 2 each
pass's first lag, and with it the first diversity sample, is even. The
diversity reads then fall on the even issue cycles 0 to 256 of a pass,
and the main reads on the odd ones. The last issue cycle of one pass and
the first of the next both read the diversity macro, so without the idle
cycle that macro would be read in two successive cycles at every pass
boundary, and the second read would change A_DOUT while the first was
still on its way to the read register. The last pass is followed by no
idle cycle.

The bank needs an even L. With an odd L every other pass starts on an odd
diversity sample, whose first read (issue cycle 0) and next read (issue
cycle 1) would come in successive cycles within the pass, where no idle
cycle stands. L is 2, as in the block.

Sweep time at L = 2
-------------------

A pass issues on 257 cycles (issue cycles 0 to 256), and a sweep has
ceil(257/2) = 129 passes with an idle cycle between each two. The
correlator bank's unit testbench, run on each release's RTL, counts each
sweep from its start to the peak search's result, which adds the start and
the pipeline.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Core cycles of a sweep at L = 2
     - Release 1.4.1
     - Release 2.0
   * - Issue cycles, 129 passes of 257
     - 33,153
     - 33,153
   * - Idle cycles between passes
     - 0
     - 128
   * - Start and pipeline
     - 13
     - 14
   * - Sweep, counted by the unit testbench
     - 33,166
     - 33,295
   * - At 140 MHz
     - 236.9 us
     - 237.8 us

A sweep of release 2.0 takes 129 cycles (0.92 us) more than the 33,166
cycles that section Acquisition time gives for release 1.4.1, and stays
within the bound of 129 x (256 + 16) = 35,088 cycles. The first
confirmation needs the first snapshot and two sweeps, so it comes about
1.8 us later than in release 1.4.1, at 5.2 + 2 x 237.8 = 481 us after the
start of acquisition where the first two peaks agree. The bound of 506 us
holds as it stands.

Snapshot read timing
--------------------

The clock-to-output of the 512-word macro is read from its slow Liberty,
as for the block's macros (section SRAM read path).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Arc
     - Table range
     - At 0.19 ns slew, 5 fF
   * - 1P 512x32, A_CLK to A_DOUT
     - 6.27 to 6.69 ns
     - 6.45 ns rising, 6.33 ns falling

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - clk_core path from a snapshot macro to its read register
     - One cycle
     - Two cycles
   * - Clock edges
     - 7.142 ns
     - 14.284 ns
   * - Setup uncertainty
     - -0.215 ns
     - -0.215 ns
   * - Clock-to-output
     - -6.45 ns
     - -6.45 ns
   * - Late derate, 5% of the clock-to-output
     - -0.32 ns
     - -0.32 ns
   * - Setup of the capturing scan flop (estimate)
     - -0.25 to -0.40 ns
     - -0.25 to -0.40 ns
   * - Left for the wire and the clock skew
     - -0.09 to -0.24 ns
     - 6.90 to 7.05 ns

A one-cycle read has no margin, and advancing the macro clock, which
gained the grade of release 1.3 0.10 to 0.20 ns, would not restore one.
The path from the snapshot macros' A_DOUT to their read registers is
therefore a multicycle path of 2 for setup, with the hold check left on
the launch edge (a hold multiplier of 1). No other path has an exception, and the address, enable and write
data paths into the macros stay single cycle. sdc/snapshot_read.tcl
writes the exception, from the two macros' output pins, and each of the
derivative's mode files (sdc/func_4sram.sdc, shift_4sram.sdc,
capture_4sram.sdc and flow_4sram.sdc) reads the block's mode file and
then it.

The exception holds for these reasons:

- In func, no read of a macro follows a read of the same macro in the
  next cycle (section Two-cycle read), and the wrapper never issues a
  write-through.
- A cycle without a read (a write, or a cycle with A_MEN low) leaves
  A_DOUT as it was. This rests on the kit's behavioural SRAM model, whose
  output register loads only on a read, and on the operation table of the
  macro's datasheet. The Liberty arc from A_CLK to A_DOUT carries no
  condition, so static timing cannot show it, and it is a modelling
  assumption of this release.
- In shift and capture the wrapper holds A_MEN low by a gate on
  test_mode, which the modes' case analysis reaches. No scan or capture
  pulse starts an access, A_DOUT keeps its value, and the path holds in
  every mode.

Without the gate, a scan load can set a read enable and the first stage
of its load flag at once, so that the first capture pulse starts a read and
the second loads the read register one period later, a one-cycle path
that fails at the slow corner. Because no access happens in test mode,
the snapshot macros' read path and the read registers' data input are not
tested at speed. The read registers are still scan flops and are shifted
like every other.

Assertions at the macro pins
----------------------------

The snapshot unit checks four rules at the pins of each snapshot macro on
every clk_core edge while its reset is released. The assertions are part
of the RTL, so every RTL run of the bench fails when one fires, while the
bench itself looks only at the ports. Gate-level runs carry no
assertions, and they rest on the equivalence of the netlist with the RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - The assertion fails when
   * - Reads a cycle apart
     - A macro is read in the cycle after a read of the same macro
   * - No write-through
     - A_MEN, A_REN and A_WEN are high together
   * - No access in test mode
     - A_MEN is high while test_mode is 1
   * - Load two cycles after the read
     - A read register loads in any cycle other than the second after a
       read of its macro, or does not load then

tests/snapshot_assertions.sh runs the unit testbench of the snapshot unit
with the correlator bank on the derivative's RTL, where every assertion
must hold, and on a broken copy for each rule, where that rule's assertion
must fail.

Outline of the derivative
-------------------------

The outline is derived from the derivative's synthesized netlist as the
block's is (section Outline), with one more term. The spare islands are
made after the scan stitch, so the netlist has none of them, and the
floorplan stage adds their area before dividing by 53%. It counts the
islands that the grid places on a first core sized without them.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Release 2.0
   * - Netlist cells
     - 557,211 um2
   * - Scan flops, added area
     - 85,944 um2
   * - Placement allowance
     - 3.86%, 24,826 um2
   * - Tree and repair growth
     - 3.02%, 20,173 um2
   * - Spare islands
     - 39 islands of 163.30 um2, 6,369 um2
   * - Two 2P macros (702.83 x 136.97 um) and two 1P 512x32 macros
       (416.64 x 191.34 um)
     - 351,973 um2
   * - Total
     - 1,046,496 um2
   * - Core at 53% utilization
     - 1,974,521 um2
   * - Die, 1.5:1
     - 1746.24 x 1164.24 um
   * - Die area
     - 2,033,042 um2
   * - Core
     - 302 rows of 3596 sites, 1726.08 x 1141.56 um
   * - Utilization of the placed layout
     - 51.80%, 668,748 um2 of cells
   * - Utilization of the routed layout
     - 53.05%, 693,241 um2 of cells

The growths are the block's (section Outline), since the derivative runs
the same flow. The first core, sized without the spares, holds the same 39
grid points as the final one. Snapped to whole rows and sites, the core is
1,970,424 um2, so the floorplan plans 53.1%. The derived die of 2,033,042
um2 at an aspect of 1.4999 lies within the derivative's goals of 2,013,000
to 2,054,000 um2 and 1.49 to 1.51, which
signoff/cuyahoga_ifc_4sram.limits.toml holds in place of the block's die
area goal.

Floorplan of the derivative
---------------------------

The bulk-delay macros stay in the west corners as in the block,
u_bulk_main at the south-west with its pins facing north and u_bulk_div at
the north-west with its pins facing south. Each snapshot macro stands
alone in an east corner with its pins facing the centre, u_snap_main at
the south-east (flipped, pins to the north) and u_snap_div at the
north-east (pins to the south). The bulk-delay read, Farrow filter and
supervisor take the west centre. The correlator bank and delay loop take
the band between the two snapshot macros, and the combiner and weight
loop lie along the east edge beside the demodulator pins, which are
placed between the halos of the two snapshot macros over 718.9 um.
Halos and the channel between a 2P macro and a snapshot macro are as in
the block.

Along the north edge the row is u_bulk_div, the channel and u_snap_div,
702.83 + 40 + 416.64 = 1,159.47 um at least. In the derivative's
1726.08 um core the channel between u_bulk_div and u_snap_div is 606.61
um wide, and the 28 north pins sit at a 2.4 um pitch in its middle, from
x = 984.00 to 1048.80 um.

Power grid of the derivative
----------------------------

The grid is the block's (section Power grid and IR drop), laid over the
derivative's own die. flow/feed_points.py writes the feed points for that
die, with the chip's TopMetal2 straps of each rail assumed every 200 um as
for the block. The 23 TopMetal1 straps of each rail, 75.6 um apart, are
each fed six times on VDD and five times on VSS over the core height of
1142 um, which gives 138 feed points on VDD and 115 on VSS
(signoff/cuyahoga_ifc_4sram.power.toml). At the workload's power of
56.3 mW at the typical corner the derivative's static drop is 0.085% on
VDD and 0.083% on VSS (runs/release_2p0.rst).

Spares of the derivative
------------------------

The derivative keeps release 1.4's cell kinds and names (section Release
1.4, spare cells). Its islands stand on a grid of its own, because release
1.4's grid does not fit this floorplan (design review, D3). The spares may
add at most 1% of the derivative's own cell area before spares (686,872
um2 in the routed layout, so at most 6,869 um2), and every logic cell must
lie within about 200 um of the nearest spare of each kind, measured along
rows and columns.

The grid has 13 columns 143.84 um apart, from the core's west edge to its
east edge, and points 430 um apart in a column, with every other column
shifted by 215 um. The pattern is centred on the core's height, so the
even columns hold points 33.28, 463.28 and 893.28 um above the core's
lower edge and the odd columns 248.28, 678.28 and 1108.28 um. Each point
serves a diamond of (215 + 143.84) / 2 = 179.4 um inside the core, and
the count depends on the core alone. flow/spare_grid.tcl holds the grid.
A point that falls on a macro or its halo is moved beside that macro's
pin edge, 8 um outside its halo, so that the read registers and the logic
at the pins keep an island near them. Of the 39 points, eight are moved:
three beside u_bulk_main, two beside u_bulk_div, two beside u_snap_main
and one beside u_snap_div.

The function of release 1.2's output hold and release 1.4.1's
first-snapshot fix is in the derivative's logic, so each island carries
one cell of each of release 1.4's kinds, with one multiplexer where
release 1.4 has two. The area of the second multiplexer pays for the
three islands more than release 1.4's 36 that the distance needs. The
flop's reset and the inputs of the NAND2 and AOI21 are tied high, and
every other input low, so that 16 inputs go low on two tie cells and 6
high on one. An island is 43.2 um of row.

.. list-table::
   :header-rows: 1
   :widths: 20 25 15 20

   * - Kind
     - Cell
     - Each island
     - Area (um2)
   * - Multiplexer
     - sg13g2_mux2_1
     - 1
     - 18.14
   * - Inverter
     - sg13g2_inv_1
     - 1
     - 5.44
   * - Buffer
     - sg13g2_buf_1
     - 1
     - 7.26
   * - NAND2, NOR2
     - sg13g2_nand2_1, sg13g2_nor2_1
     - 1 each
     - 14.52
   * - AOI21, OAI21
     - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 1 each
     - 18.14
   * - XOR2
     - sg13g2_xor2_1
     - 1
     - 14.52
   * - Scan flop with reset
     - sg13g2_sdfrbpq_1
     - 1
     - 63.50
   * - Tie low, tie high
     - sg13g2_tielo, sg13g2_tiehi
     - 2 and 1
     - 21.77
   * - Island
     -
     - 12 cells
     - 163.30

The 39 islands hold 468 cells and 6,368.5 um2, 0.93% of the derivative's
cell area against the cap of 1%. On the routed layout the farthest logic
cell lies 190.6 um from the nearest spare of its farthest kind
(sg13g2_buf_1), and the worst distance of each kind lies between 185.4 um
(sg13g2_mux2_1) and 190.6 um. On a copy of the placed layout without
island i18 a logic cell lies 315.0 um from every island.

The islands are made after global placement and after the scan stitch,
so that no spare flop joins a chain and no spare input is moved to a
shared tie. Every spare input is tied through a tie cell of its island,
and the repair steps leave the spares as they are. An unused spare flop
has its clock tied low, its reset inactive and its scan enable low, and is
in no chain. The utilization counts the spares. tests/spare_distance.py
measures the distance for each kind on the derivative's layout, and reads
the macros' sizes from their LEF.

Sign-off of release 2.0
-----------------------

signoff/cuyahoga_ifc_4sram.toml signs the derivative off. It includes
signoff/cuyahoga_ifc_4sram.limits.toml, which is the block's limits with
the derivative's die area goal, and the derivative's power file, and it
keeps the block's crossings and workload. Its design is the sources under
build/grade_4sram/src, its modes read the derivative's mode files, and its
macros are RM_IHPSG13_2P_256x32_c2_bm_bist and
RM_IHPSG13_1P_512x32_c2_bm_bist. The derivative is a new layout, so the
configuration has no [frozen] table. Its own goal is a utilization of 52%
to 54%. CI runs sign-off's design and bench groups on this configuration
(``signoff run --only design,bench``), so that every assertion at the
macro pins is checked on each landing. The derivative must meet every figure of this specification at
7.142 ns in every mode and corner, and the project's own checks run on its
layout as on the block's.

Release 2.1, clock-tree recovery of the four-SRAM derivative
============================================================

Release 2.0 carries a larger clk_core tree than the block for about the
same registers, and spends more clock power on it. Release 2.1 places and
routes release 2.0's netlist again, with placement and clock-tree settings
that bring the tree back to the block's size, for the same smaller chip,
and replaces release 2.0 there. It keeps what the chip is built on, so the
chip's floorplan, test patterns and clock balance need no change. The
sign-off name is ``cuyahoga_ifc_4sram-recovery``.

You build release 2.1 with ``make GRADE=4sram_recovery`` and a target, in
build/grade_4sram_recovery. It runs no synthesis of its own. Its first
stage (flow/recovery_start.tcl) reads release 2.0's final DEF and takes
out the fill, the antenna diodes, every signal wire and every buffer, so
that the clock trees, port buffers, repeaters and repairs go with them.
The spare islands and their tie nets are held where release 2.0 placed
them, and every other cell is placed afresh. Detailed placement, the
clock tree, global routing, fill, detailed routing and the ECO round then
run as for release 2.0, in release 2.1's own folder. The sources and the
synthesized netlist that sign-off compares with are release 2.0's
(build/grade_4sram/synth/cuyahoga_ifc.v).

The settings file flow/grade_4sram_recovery.tcl reads release 2.0's
flow/grade_4sram.tcl and then sets keep_logic and core_trunk_span. Every
session of the flow reads it, and it stops the session unless release
2.0's final DEF has the sha256 held in flow/release_2p0.sha256
(6aa4426b...), which ``make release-2p0-record`` writes. A stage that
other layouts share changes its behaviour only under a setting that
release 2.1 alone sets, so the six earlier final DEFs still rebuild byte
for byte.

What stays as release 2.0
-------------------------

- The netlist. The first stage takes release 2.0's final netlist and every
  later repair keeps its logic, so release 2.1's netlist differs from
  release 2.0's in buffers and cell sizes alone.
- The die, core, pins and pin order, the macro places and halos, the
  power grid and its feed points, and the spare grid and mix, with every
  island in its place.
- The scan chains. They come with the netlist, so each of the eight chains
  of 740 and 741 flops holds release 2.0's flops in release 2.0's order,
  with the same lockup latches.
- The derivative's limits, constraints and modes. The flow and sign-off
  read release 2.0's mode files.

What changes
------------

.. list-table::
   :header-rows: 1
   :widths: 18 27 27 28

   * - Item
     - Release 2.0
     - Release 2.1
     - Reason
   * - Snapshot read registers
     - The 64 read registers are held at the snapshot macros' pin edges
       through global placement (macro_register_cells).
     - The placer places them as it places every other register.
     - On release 2.0's placement the tree builder gives three of the
       four clk_core taps small leaf clusters on drive-2 buffers, where a
       placement with the read registers free gives the block's larger
       clusters.
   * - Start of the layout and repairs
     - The synthesized netlist, whose repairs may rebuild logic cones.
     - Release 2.0's final netlist without its buffers, with repairs that
       only buffer and size (keep_logic).
     - A new placement of the synthesized netlist repairs other paths, so
       its logic could never equal release 2.0's, which the frozen check
       holds.
   * - core_trunk_span
     - Unset. The clk_core trunk from the controller to the centre takes
       the trunk span of 400 um, two stages.
     - 800 um, one stage.
     - Clusters of seven or eight sinks on drive-4 buffers come out later
       than release 2.0's clusters of five or six, so a trunk of one stage
       holds the mean arrival near release 2.0's.

flow/common.tcl keeps the logic in every session only where keep_logic is
set, and flow/clock_tree.tcl reads core_trunk_span only where it is set.
No other layout sets either. The clk_scan legs keep the common span.

Goals of release 2.1
--------------------

Every goal is measured on release 2.1's final layout.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Goal
     - Value
     - How it is measured
   * - clk_core tree cells
     - At most 944, release 1.4.1's ratio of 939 cells to its floor of
       813 applied to release 2.0's floor of 817
     - Cells column of the clock report (flow/clock_report.tcl), written
       to runs/clock_tree_4sram_recovery.txt
   * - Clock group power, typical workload
     - At least 0.5 mW below release 2.0's 11.557 mW
     - Sign-off's power check
   * - Total power
     - Below release 2.0's 56.339 mW
     - Sign-off's power check
   * - Mean clock arrival of clk_core and clk_adc in func, slow and fast
       corners
     - Within 50 ps of release 2.0's, trimmed at the trunk if needed
     - Clock insertion tables of both releases (tests/clock_insertion.tcl)
   * - Worst setup slack, func and capture, slow corner
     - At least 0.150 ns
     - Sign-off's timing
   * - Worst hold slack, every mode and corner
     - At least 0.050 ns
     - Sign-off's timing
   * - Every other figure
     - The derivative's limits and the block's targets, as release 2.0
       meets them: insertion of 2.7 ns, skew of 0.6 ns and the trees'
       own 0.30 ns, clock slew, spares within 1% and 200 um, utilization
       of 52% to 54%, static IR drop of 2% per rail, and DRC, LVS and the
       router clean
     - Sign-off and the project's checks, as for release 2.0

Sign-off of release 2.1
-----------------------

signoff/cuyahoga_ifc_4sram_recovery.toml signs release 2.1 off. It
includes the locked signoff/cuyahoga_ifc_4sram.limits.toml and release
2.0's power file, signoff/cuyahoga_ifc_4sram.power.toml, and it keeps
release 2.0's modes, crossings, workload and macros. Its design and
synthesized netlist are release 2.0's. Its frozen start is release 2.0's
final DEF, build/grade_4sram/flow/final.def, and it keeps logic, ports,
pins, pin order and outline. The logic entry holds the layout to release
2.0's netlist, which equivalence alone does not, since it runs with
scan_en at 0. The configuration carries the power, slack and utilization
goals of the table above.

``make GRADE=4sram_recovery layout-checks`` runs every project check that
release 2.0's layout gets, and three more:

- The floorplan check compares the placed layout with release 2.0's,
  with the halos and every shape of the power grid
  (FLOORPLAN_REFERENCE_GRID=1 in tests/floorplan_check.tcl).
- The feed points written from release 2.1's final DEF must equal
  signoff/cuyahoga_ifc_4sram.power.toml in a plain diff.
- Release 2.1's LEF abstract must equal release 2.0's in its header and
  in every pin, with its direction, use, layers and shapes, compared by
  name in any order (tests/abstract_compare.py). The obstructions over
  the core and the pins' antenna areas follow release 2.1's own routing.
  The check reports how far they differ and does not fail on them, and
  the chip's antenna check must read release 2.1's abstract.

The sign-off of release 2.1 in make signoff also checks the tree cells
and the mean arrivals against the goals above, and runs
``make GRADE=4sram_recovery recovery-start-check``, which shows the
settings stop on a changed copy of release 2.0's final DEF. ``make
tree-trace`` dumps the clk_core tree below each of the four taps from the
final DEFs of releases 1.4.1, 2.0 and 2.1 (flow/tree_trace.tcl) and
compares them tap by tap in runs/tree_trace.txt (flow/tree_trace.py).
The trace and the figures of release 2.1 are in its run record,
runs/release_2p1.rst.

Releases 1.4.2, 1.3.1 and 2.1.1, the reacquire mend
===================================================

A reacquire command and a start from IDLE that reach the supervisor in
one clk_core cycle are one event (section Branch power, fade and the
supervisor). In releases up to 1.4.1, 1.3 and 2.1 the settings transfer
loads the bank into the core copy on settings_take, but flips the core's
reacquire toggle from settings_taken, one cycle later. A bank that sets
acq_enable and flips the ring's toggle therefore starts acquisition from
IDLE in one cycle and again on the command in the next. Releases 1.4.2,
1.3.1 and 2.1.1 are releases 1.4.1, 1.3 and 2.1 with this mended on their
released layouts, with only wires and vias changed.

The change
----------

eco/reacquire_rtl.patch changes ifc_settings_sync alone. The toggle
register keeps its next state, and the core's settings carry that next
state in place of the register::

    command = ring_running_core & settings_taken & !first_taken
              & (received.reacquire_toggle != reacquire_seen)
    next    = reacquire_toggle ^ command

The command holds the register's own update condition, ring_running_core
included, so next never shows a flip that the register does not make.
The supervisor's copy toggle_seen follows next as well, so a command is
seen once: next differs from the copy in the cycle of the bank, and the
register, now equal to next, equals the copy one cycle later. The command
is formed from core-domain registers only, the core copy of the bank
among them, so no crossing is added.

In every netlist next is the output of an XOR of the register and the
command, which drives the register's D pin. flow/reacquire_edits.tcl finds
the register by its RTL name, collects its next-state logic back to the
registers that feed it, and moves every other pin that reads the register
to next: the supervisor's compare and the D pin of toggle_seen. It stops
where a next-state cell that reads the register also drives other logic,
or where the register's inverted output is in use, since moving the
readers alone would then leave a compare on the old value. The scan
input of the next flop in the chain stays on the register, even where
that flop is toggle_seen, as in release 2.1. flow/metal_edit.tcl applies
the edits after checking its start against the released sha256 of the
mended release's final DEF (flow/release_1p4p1.sha256,
flow/release_1p3.sha256, flow/release_2p1.sha256). The touched nets are
routed on Metal1 to Metal4 with every other net held, and TopVia1 and
the layers above keep every shape.

The next state passes the command's NAND2, NOR3 and the toggle's XOR, so
it reaches the supervisor's compare about 1.5 ns later than the
register's output did in release 1.4.1. Releases 1.3 and 2.1 keep their
worst setup slack with it. Release 1.4.1 places the command's
NOR3 121 um from the toggle's XOR and has 0.443 ns on that path, which
runs on into its first-snapshot spares, so release 1.4.2 hands the
NOR3's wire to the free spare buffer nearest to it (spare_i16_buf0,
34 um away). Where one cell keeps a pin on the toggle and moves another,
as toggle_seen does in release 2.1, the signal nets with wires within
2 um of that cell are routed again as well, since the two pins had shared
a wire and with every wire held the router found no access to both.

eco/reacquire_bench.patch adds to the bench's registers run a write of
CONTROL = 0x0101 from IDLE, once with acquisition disabled and once in
manual mode, and checks that ACQUISITIONS rises by exactly 1 each time.
It fails on the RTL of releases 1.4.1, 1.3 and 2.0 with rises of 2
(tests/reacquire_miss.sh).

Sign-off of the mended releases
-------------------------------

signoff/cuyahoga_ifc_reacquire.toml, signoff/cuyahoga_ifc_156_reacquire.toml
and signoff/cuyahoga_ifc_4sram_reacquire.toml include the locked limits
and the power file of the mended release and keep its modes, crossings,
workload and macros. Each design is the mended release's RTL and bench
with both patches, and its synthesized netlist is that RTL's synthesis,
so that equivalence compares the layout with the mended function. Each
frozen start is the mended release's final DEF, keeping ports, pins, pin
order, outline, clock trees, placement and base layers, with the layers
from TopVia1 up listed. The goals are no cell added, moved, resized or
removed, and the utilization of 52% to 54%. The layouts get every project
check of the mended release, with the floorplan and chains read from the
routed layout and the feed points compared with the mended release's.
make fix-start-check shows the edit stage stop on a changed start, and
make fix-edit-check shows the edit script stop on a copy of the start
with a buffer between the toggle and both its XOR and the compare, where
the edits that it would write lose every command.
