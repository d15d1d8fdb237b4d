Strip
=====

A strip (``fex_strip``) turns the samples of one SiPM channel into hit
records. Its samples are baseline-corrected and deconvolved, and the result
runs down a residual line. A peak finder watches the line. At each peak it
subtracts a scaled template of the pulse tail from the samples that follow,
so that later peaks are found and measured on the residual. A feature unit
measures charge and constant-fraction time and builds the record.

Samples are taken every cycle and never stalled. Cycle n below is the cycle
in which sample s(n) stands on the ``sample`` input, and every latency is
counted from it. The strip assumes that ``sample_time`` advances by one
every cycle. The time of sample n is t(n), the ``sample_time`` of cycle n.

Configuration fields other than ``enable`` and ``template_valid`` must be
held while the strip is enabled. The two flags are taken with each sample and
travel with it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - ``sample``, ``sample_time``
     - in
     - sample s(n) and its time t(n) in cycle n
   * - ``cfg``
     - in
     - ``strip_cfg_t``
   * - ``tpl_req``, ``tpl_addr``, ``tpl_data``
     - in
     - template word write, held until ``tpl_ack``
   * - ``tpl_ack``
     - out
     - one-cycle pulse in the cycle after the word is written
   * - ``hit_valid``, ``hit``
     - out
     - record strobe and ``strip_hit_t``, at most one per cycle
   * - ``raw_sample``, ``raw_flags``, ``raw_time``
     - out
     - s(n), its flags and t(n) in cycle n + 1
   * - ``bist_*``
     - in, out
     - BIST port of the template memory (section BIST)
   * - ``test_mode``
     - in
     - holds the clock gate open

Baseline tracker
----------------

.. list-table:: Registers
   :header-rows: 1

   * - register
     - bits
     - function
   * - baseline B
     - 19 unsigned, 7 fraction bits
     - baseline in ADC counts times 128
   * - hold-off counter
     - 6
     - samples still frozen after the last over-threshold sample
   * - run counter
     - 10, saturating at 1023
     - consecutive over-threshold samples

The comparison of sample n is made in cycle n and registered with the sample:
over(n) is 1 when s(n) - floor(B / 128) > ``baseline_threshold``. B is
replaced by ``pedestal`` x 128 in this comparison when sample n - 1 was not
enabled, so the first enabled sample is compared with the pedestal.

In cycle n + 1 the tracker updates B with sample n and over(n). This is the
one-cycle loop (one subtraction, one addition) and it lags one sample, so a
pulse's first sample is compared before it can enter the baseline. When
``enable`` was low with sample n, B is loaded with ``pedestal`` x 128 and
both counters are cleared. Otherwise, in this order:

#. the run counter becomes run + 1 (saturating) if over(n), else 0;
#. recovering = over(n) and run > ``freeze_limit``;
#. frozen = not recovering, and over(n) or hold-off counter > 0;
#. the hold-off counter becomes ``holdoff`` if over(n), else it counts down
   to 0;
#. if not frozen, B becomes B - floor(B / 2^k) + s(n) x 2^(7 - k), with
   k = ``baseline_shift``. This adds (s(n) - B / 128) / 2^k in counts, and
   keeps the loop to one three-input addition after the shift.

Settled on a flat input s, B lies from s x 128 to s x 128 + 2^k - 1, less
than one count above it. The hold-off freezes ``holdoff`` samples after the
last over-threshold sample. Freeze recovery lets the tracker follow a level shift larger than the
threshold. After ``freeze_limit`` consecutive over-threshold samples, which
must be longer than any pulse or pile-up train, every further over-threshold
sample updates B until a sample falls back under the threshold. With
``freeze_limit`` = 0 every over-threshold sample updates B, and only the
hold-off after it freezes. With 1023 the run counter never passes the limit
and recovery is off. The 7 fraction bits let the baseline follow drift of
either sign at any shift.

The corrected sample is x(n) = s(n) - floor((B + 64) / 128), with B as it
stands in cycle n + 1, that is after the update with sample n - 1. It is a
13-bit signed value.

Pole-zero filter
----------------

y(n) = x(n) - floor((``pz_k`` x x(n - 1) + 128) / 256), a value from -8177 to
8191. y(n) enters the residual line at the end of cycle n + 3.

Residual line and peak decision
-------------------------------

The residual line is a shift register of 16-bit signed residuals, one slot
per sample, from slot 6 at the top to slot -11. Sample n stands in slot
10 - (c - n) during cycle c. Templates subtract from slots -2 to 6 only, so a
sample's residual r(n) is final once it has left slot -2. Each slot also
carries three tags of its sample: running, template valid, and ADC sample
equal to 4095.

A sample is running when ``enable`` and ``template_valid`` were both high
with it. The pulse path uses run'(n) = running(n) and running(n - 1), because
the filter's delayed term is not valid for the first running sample.

In cycle j + 11 the peak finder looks at r(j - 1), r(j), r(j + 1) in slots
-2, -1 and 0. Sample j is a peak when all of these hold:

* run' of samples j - 1, j and j + 1 is 1;
* r(j) > ``peak_threshold``, r(j) > r(j - 1) and r(j) >= r(j + 1);
* the previous peak, if any, lies at least 6 samples before j.

The amplitude is A = min(r(j), 4095). The sub-sample phase comes from the two
neighbours. With D = r(j + 1) - r(j - 1) and C = 2 r(j) - r(j - 1) -
r(j + 1), which is positive at a peak:

.. list-table::
   :header-rows: 1

   * - phase
     - condition
     - true peak, parabolic estimate j + D / 2C
   * - 0
     - 2D < -C
     - j - 1/2 to j - 1/4
   * - 1
     - -C <= 2D and D < 0
     - j - 1/4 to j
   * - 2
     - 0 <= D and 2D < C
     - j to j + 1/4
   * - 3
     - C <= 2D
     - j + 1/4 to j + 1/2

The decision is registered at the end of cycle j + 11. The 6-sample dead time
is the pile-up resolution: a second pulse less than 6 samples after a peak is
taken as part of it.

Templates
---------

The template memory (``sram_1p_64x64``) holds 64 taps of the pulse tail at
each of the four phases. Tap m of phase ph applies to sample p + 5 + m of a
peak at p, so a template covers samples p + 5 to p + 68. Word ph x 16 + m / 4
holds taps m to m + 3 of phase ph, tap m + i as a signed 16-bit value in bits
16i + 15 to 16i. A tap of 16384 stands for the peak sample's value. Software
writes each phase for a pulse whose true peak lies at the middle of the
phase's interval, scaled to its value at the peak sample.

The correction of a tap is c = floor((A x tap + 8192) / 16384), a value from
-8190 to 8190. A subtracted peak lowers r(n) by its correction for every n in
its template span, and corrections of several peaks add.

A peak holds a template for 67 samples. When a peak is found at j and three
peaks within the previous 66 samples (j - p < 67) hold templates, the new
peak is not subtracted and its record carries the third-template flag.
Otherwise it is subtracted. At most three templates are active.

Pile-up loop
------------

The first template word of a peak at p covers samples p + 5 to p + 8. It must
be in the line before the decision on sample p + 6, the first one that the
dead time allows. Loop cycle 0 is cycle p + 11.

.. list-table::
   :header-rows: 1

   * - loop cycle
     - action
   * - 0
     - peak decision registered (A, phase, slot)
   * - 1
     - word address and read enable registered in flops at the macro pins
   * - 2
     - address latched by the macro's clock edge
   * - 3
     - read data in flops at the macro pins
   * - 4
     - A x four taps, rounded (bits 27 to 14 of A x tap + 2^13)
   * - 5
     - subtraction into slots -2 to 1 (samples p + 5 to p + 8)
   * - 6
     - decision on sample p + 6 sees the corrected residual

The template macro is clocked 0.8 ns ahead of the strip's flops, so its
address, enable, write and data pins are driven straight from flops, with no
logic after them. These flops run on the strip's free-running clock, as the
macro does, so that a template write is taken while the pulse clock is
stopped. The rounding of each correction is done in the multiply stage, which
leaves the loop at six cycles.

Template read schedule
----------------------

Each active template reads its 16 words in order, one word serving four
samples. Word 0 is always read in loop cycle 1, and no other read is
placed there. Word w (1 to 15) must be read by loop cycle 4w - 1, so
that its first sample reaches slot 0 corrected. A read lands four cycles
later in four adjacent slots. Read j cycles before its deadline, a word lands
in slots j to j + 3, and j is at most 3 (the line's slots 0 to 6).

In every cycle the read port serves, in order of priority:

#. word 0 of the peak decided in the previous cycle;
#. among the templates whose next word may be read (no more than 3 cycles
   before its deadline), the one with the earliest deadline, the lowest
   template slot on a tie;
#. a pending template write;
#. nothing.

A replay of this schedule (the schedule check of ``make model-strip``) over
every pattern of four peaks 6 to 30 samples apart and 300 random trains of
3,000 cycles found no late word and at most 10 consecutive cycles with a
read. With a prefetch of 2 cycles words were late. A template write is
therefore issued in the first cycle without a read, at most 10 cycles after
``tpl_req`` rises. Its address, data and write enable are registered at the
macro pins at the end of that cycle, the macro writes the word at its next
clock edge, and ``tpl_ack`` is high in the cycle after the issue, at most 11
cycles after the request. The strip bench repeats every case with template
writes running throughout and checks this bound. A write to a template in use
changes the remaining corrections of that peak, so software clears
``template_valid`` before it rewrites a template.

Feature unit
------------

Each record is measured on the residual plus the pulse's own template. The
charge window is [p - pre, p + post], with pre = min(``charge_pre``, 8) and
post = min(``charge_post``, 55). Its measured part is [s, e]:

* s = p - pre, or p_prev + 5 if that is later (samples up to p_prev + 4
  still hold the previous peak, which its template does not cover);
* e = p + post, or p_next - 6 if that is earlier (the next pulse rises in
  the 5 samples before its peak).

p_prev and p_next are the neighbouring peaks, subtracted or not. The charge
is

  Q = sum of r(n) over n in [s, e] with run'(n) = 1, plus
  sum of the peak's own corrections for samples p + 5 to p + post.

The second sum is zero for a peak that was not subtracted. Inside [s, e] it
adds back what the peak's template took from the residual. After a cut end
it stands in for the part of the pulse that the next pulse hides. Q is held
as a 24-bit signed sum. At most 64 residuals of 16 bits and 51 corrections of
14 bits are added, so the magnitude of Q stays below 2^22 and no saturation is needed.

The own corrections of a word are summed beside the subtraction in loop
cycle 5 and registered there, and they enter Q at the end of loop cycle 6.
The extra stage is needed because the multiplier of the last lane stands at
the template memory, far from the feature unit. Word w (4w + 5 <= post) is
read by loop cycle 4w - 1, so every own correction of the window is in Q by
the end of loop cycle post + 1, ten cycles before the record is taken in
loop cycle post + 11 (cycle R). The stage therefore moves no record.

The measured sum is taken at slot -11, which sample n leaves at the end of
cycle n + 21. The peak is decided before sample p - 8 gets there.

Charge format
~~~~~~~~~~~~~

The charge leaves as a 16-bit short float: sign s in bit 15, exponent e in
bits 14 to 12 and mantissa m in bits 11 to 0, with value (-1)^s x m x
16^(e - 2). A nonzero value has a nonzero leading hex digit in m. Zero is all
zeros. The conversion follows the normalization and rounding of "A Chip-Set
for a High-Speed Low-Cost Floating-Point Unit" (Gosling, Zurawski and
Edwards), sections 3.2 and 3.4.

#. s is the sign of Q and M, the magnitude of Q, is taken as six hex digits.
#. Each digit is ORed as a group of four, and the highest nonzero digit i
   gives e = i.
#. For i <= 2, m = M x 16^(2 - i), which is exact.
#. For i >= 3, m is digits i to i - 2. The guard bit is the top bit of digit
   i - 3. Sticky is the OR of the three bits under the guard and of every
   lower digit, each digit ORed as a group of four. m is rounded up when
   guard and (sticky or the lowest bit of m).
#. A round-up from 0xFFF gives m = 0x100 and e = i + 1, with no second
   rounding.

.. list-table:: Examples
   :header-rows: 1

   * - Q
     - e
     - m
     - word
   * - 1
     - 0
     - 0x100
     - 0x0100
   * - 0x1228
     - 3
     - 0x122
     - 0x3122
   * - 0x1229
     - 3
     - 0x123
     - 0x3123
   * - 0x7FFFFF
     - 5
     - 0x800
     - 0x5800
   * - -5
     - 0
     - 0x500
     - 0x8500

Exponents 0 to 5 hold every magnitude of six hex digits, that is every
24-bit value. Exponent 6 is reached only when a magnitude from 0xFFF800 to
0xFFFFFF rounds up to 2^24. The format's largest value, 0xFFF x 16^4, lies
above every rounded 24-bit magnitude, so the conversion never saturates. The
charge sum stays below 2^22, so records carry exponents 0 to 5. The
conversion takes two cycles. The magnitude and its leading digit are
registered at the end of the first, and the rounding is done in the second.

Constant-fraction time
~~~~~~~~~~~~~~~~~~~~~~

The level is L = ``cf_fraction`` x A / 16. The crossing sample k is the
latest sample in [k_low, p - 1] with 16 r(k) <= ``cf_fraction`` x A, where
k_low = max(p - 8, p_prev + 5) and every sample from k to p must have run'
= 1. Then r(k + 1) > L, and

  fine = floor(4 x (``cf_fraction`` x A - 16 r(k)) / (r(k + 1) - r(k))),

a value from 0 to 63. The crossing lies at sample k + fine / 64. When no
sample qualifies, fine is 0. The residual at samples up to p holds no part
of the peak's own template, so these values are the residual plus the own
template as well. The record keeps only the fraction: the peak sample lies
within half a sample of the true peak, so the whole-sample distance from the
crossing to the peak follows from the template's rise.

The search runs in cycle p + 13 on slots -11 to -4, and a restoring divider
gives three quotient bits in each of cycles p + 15 and p + 16.

Records
-------

.. list-table:: strip_hit_t
   :header-rows: 1

   * - field
     - bits
     - value
   * - ``time_coarse``
     - 16
     - t(p), the time of the peak sample
   * - ``time_fine``
     - 6
     - constant-fraction crossing, in 1/64 sample after sample k
   * - ``charge``
     - 16
     - short float of Q
   * - ``amplitude``
     - 12
     - A
   * - ``overlap_early``
     - 1
     - p_prev >= p - 68, so this peak lies in the previous peak's template span
   * - ``overlap_late``
     - 1
     - p_next - 6 < p + post, so the next pulse cut the window
   * - ``flag_saturated``
     - 1
     - an ADC sample in [s, e] with run' = 1 was 4095
   * - ``flag_third_template``
     - 1
     - not subtracted, three templates were active
   * - ``flag_window_truncated``
     - 1
     - s > p - pre, or a sample in [s, e] had run' = 0 and counted as zero
   * - ``flag_template_invalid``
     - 1
     - ``template_valid`` was low with a sample from p + 11 to R - 1, while
       the peak's template and record were in use

A record is ready in cycle R = p + post + 23 when the peak was subtracted,
and R = e + 23 when it was not. ``hit_valid`` is high for the one cycle R + 3.
When two records are ready in one cycle, the one with the earlier peak goes
first and the other follows one cycle later. Records of subtracted peaks are
at least 6 cycles apart, and so are records of other peaks, so no record
waits longer than one cycle.

The latency from the peak sample to ``hit_valid`` is at least 26 cycles
(e = p) and at most post + 27 cycles, 82 cycles for the longest window. Of the
128 cycles of ``HIT_LATENCY``, the group merge takes up to 9 and the top 10.
That leaves 109 for the strip, 27 more than the bound.

Peaks are at least 6 samples apart, so a strip sustains at most one record
per 6 cycles. Because the two kinds of record are timed from different
points, two records can leave within 6 cycles, and never more than two.

Running, enable and template valid
----------------------------------

The strip runs while ``enable`` and ``template_valid`` are both high. Peaks
are decided on running samples only. When either flag falls in the middle of
a pulse, no further peak is decided. Peaks already decided keep reading and
subtracting their templates and produce their records. Samples with run' = 0
count as zero in a charge and set the window-truncated flag. The template-
invalid flag marks a record during whose decision, template reads and
measurement the template memory was not marked valid. Its corrections, and
its neighbours', may then come from a template that software was rewriting.

While ``enable`` is low the tracker holds the pedestal. While ``enable`` is
high and ``template_valid`` low, for example while templates are loaded after
power-up, the tracker follows the baseline, so it has settled when the strip
starts to run.

Clock gating
~~~~~~~~~~~~

The pulse path runs on a clock from a ``clock_gate``: the pole-zero filter,
the residual line and its tags, the peak finder, the template slots, the
read-data flops and multiplier, and the feature unit with the record output.
The sample and comparison registers, the baseline tracker, the raw outputs,
the template memory and the write handshake stay on the free-running clock.
The gate is enabled while the sample entering the filter is running and for
127 cycles after the last such sample, which covers every record and
template still in progress. ``test_mode``, ``bist_en`` and the strip's reset
hold it open, the reset so that the pulse path sees clock edges in reset.

A strip that is disabled or waits for its templates clocks 206 of its 1,484
flops (trial synthesis of ``make synth-strip``). The gate closes only after
127 cycles without a running sample, so when it opens again the line still
holds samples from before the stop. All of them have run' = 0, so none is
taken as a peak, counted or searched, and their tags are not used for the
saturated flag.

Reset
-----

``rst_n`` asserts asynchronously and loads only the strip's own
``reset_sync``. The strip's logic is released at the second clock edge after
``rst_n`` rises, two cycles later than the group's own logic, so its reset
tree is timed as an ordinary path inside the strip. In ``test_mode`` the
synchronizer is bypassed and ``rst_n`` reaches the flops directly.

The late release is not seen in records. After a group reset
``template_valid`` stays low until software has reloaded the templates, which
needs ``tpl_ack`` from the released strip, so no running sample arrives in
the two cycles. A template write requested in them waits for the release.
``raw_time`` holds its reset value for those cycles, which the group's word
check treats as a break in writing.

The template read-data flops have no reset. They are qualified by the read
tags, and ``bist_rdata`` is unknown until the first read after power-up.

BIST
----

``bist_en`` and the other ``bist_*`` inputs go to the template memory's BIST
port without a register. While ``bist_en`` is high the macro ignores a
template read and keeps its last word, so a read whose macro edge meets
``bist_en`` high is dropped from the read tags and none of its word is
subtracted. ``bist_rdata`` comes from the 64 read-data flops at
the macro pins, the same flops that take template words for the multiplier.
They load in every cycle of BIST, because ``bist_en`` holds the pulse clock
open. The macro's read data arrives 5.2 to 5.4 ns after its clock edge, so no
logic is placed between its pins and these flops.

A read presented on the ``bist_*`` ports in cycle k is done at the clock edge
that ends cycle k. Its word is on the macro's output in cycle k + 1 and on
``bist_rdata`` in cycle k + 2. The strip bench writes every word through the
BIST port and reads them back in consecutive cycles, so a word that arrives a
cycle early or late is seen. It also repeats every case with ``bist_en``
raised during template reads, and its records must then equal those of a
second strip in which each read that met ``bist_en`` lands nothing.

Raw outputs
-----------

In cycle n + 1 the strip drives ``raw_sample`` = s(n), ``raw_time`` = t(n)
and ``raw_flags``: ``enabled`` is running(n), ``over_threshold`` is over(n)
and ``saturated`` is s(n) = 4095.

Latencies
---------

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - raw outputs of sample n
     - n + 1
   * - x(n) registered
     - end of n + 1
   * - y(n) enters the residual line
     - end of n + 3
   * - decision on a peak at p registered
     - end of p + 11
   * - first template word of p subtracted
     - end of p + 16
   * - sample n added to a measured sum
     - end of n + 21
   * - record ready
     - R, as above
   * - ``hit_valid``
     - R + 3
