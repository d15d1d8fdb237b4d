Noatak-FEX specification
========================

Noatak-FEX is the waveform feature extractor of the readout ASIC for the
scintillator-strip muon detector. It takes 16 SiPM strip waveforms, sampled
by an external ADC bank at 160 MHz, and reduces every pulse to a 64-bit hit
record with its time, charge, amplitude and flags. Hits are kept in a hit
buffer, matched against external triggers and sent in frames on a 32-bit
valid/ready link, together with raw sample windows around each trigger. The
block is built in IHP SG13G2 and runs on ``clk_core`` (6.25 ns) at every
level, with a 20 MHz ``clk_hk`` for the register port and the power
sequencer.

The block has two levels. The always-on top ``noatak_fex`` on VDD_AON holds
the readout hub, configuration, power sequencing and BIST control. Four
copies of the hardened channel-group partition ``fex_group`` (``u_group0``
to ``u_group3``, from west to east) hold the channel logic on the switched
supply VDD_SW. Each partition serves ``STRIPS`` = 4 strips, so channel c
belongs to group c / 4 and strip c mod 4. An off-chip load switch drops
VDD_SW between runs, while the top keeps its configuration, counters and
link.

Samples enter each partition on its south edge, one 12-bit sample per
strip and cycle, and are never stalled. In each strip the baseline is
subtracted, a pole-zero filter shortens the pulse and a peak finder decides
pulses on the residual left after earlier pulses' templates have been
subtracted. The feature unit then measures charge and constant-fraction
time. The group merges the strip records into one stream, and the top's
``hit_merge`` adds the group number and writes the hit buffer. For each
trigger ``trigger_matcher`` searches the buffer for hits in the trigger
window, ``raw_collect`` reads the raw window from the enabled ring buffers,
and ``readout_framer`` sends the raw blocks and the hit frame on the link.
In parallel, every sample is written into its group's ring buffer at the
address given by its time stamp.

The requirements are in "Noatak-FEX hand-off". Ports, link words and
registers are specified in "Noatak-FEX interface", which is the reference
for what is seen at the ports. The charge format follows "A Chip-Set for a
High-Speed Low-Cost Floating-Point Unit" by Gosling, Zurawski and Edwards,
sections 3.2 and 3.4.

Units
-----

Every SRAM, clock gate and synchronizer is used through its wrapper
(``sram_1p_64x64``, ``sram_2p_256x32``, ``clock_gate``, ``sync_2ff``,
``reset_sync``). The cycle budget gives the rate or loop that the unit must
close at 6.25 ns.

.. list-table::
   :header-rows: 1
   :widths: 8 16 36 20 20

   * - level
     - unit
     - function
     - memories
     - cycle budget
   * - fex_group
     - ``fex_strip`` (x4)
     - baseline tracker, pole-zero filter, pulse splitter, feature unit
     - one ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - one sample a cycle, baseline loop 1 cycle, pile-up loop 6 cycles
   * - fex_group
     - ``ring_buffer`` (x2)
     - raw samples of a strip pair
     - one ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - one write and one read a cycle
   * - fex_group
     - ``group_hit_merge``
     - round-robin merge of the strip records into one stream
     -
     - one record a cycle
   * - fex_group
     - ``group_raw_port``
     - reads a requested raw window from a ring buffer
     -
     - one word a cycle
   * - fex_group
     - ``group_bist``
     - applies the broadcast BIST operations, compares read data
     -
     - one operation a cycle
   * - top
     - ``timestamp``
     - 16-bit free-running count of ``clk_core``, broadcast to the groups
     -
     - one count a cycle
   * - top
     - ``hit_merge``
     - merges the four group streams, adds the group number
     -
     - one write a cycle
   * - top
     - ``hit_buffer``
     - 256 x 64 history of hits in arrival order
     - two ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - one write and one read a cycle
   * - top
     - ``trigger_matcher``
     - trigger FIFO (8 deep), window search of the hit buffer
     -
     - one entry a cycle
   * - top
     - ``raw_collect``
     - raw window requests, raw word FIFO
     -
     - one word a cycle
   * - top
     - ``readout_framer``
     - frames and blocks on the valid/ready link
     -
     - one word a cycle
   * - top
     - ``cfg_regs``
     - configuration and status registers, template write assembly
     -
     - one access per handshake
   * - top
     - ``reg_port``
     - four-phase port, housekeeping registers, handshake to ``clk_core``
     -
     - one access at a time, on ``clk_hk``
   * - top
     - ``power_seq``
     - load switch, clamps and group resets
     -
     - one step a cycle, on ``clk_hk``
   * - top
     - ``iso_clamp``
     - AND clamps on every group output
     -
     - inside the group output budget
   * - top
     - ``mbist_ctrl``
     - March C- over all 26 memories through their BIST ports
     -
     - one operation a cycle

Strip pipeline at a glance
--------------------------

Two loops in the strip set its timing. The baseline update closes in one
cycle because a sample arrives every cycle. It lags one sample, using the
previous sample together with that sample's registered threshold
comparison, so the loop is one subtraction and one addition and a pulse's
first sample never enters the baseline.

The pile-up loop runs from a peak decision to the residual that the next
decision sees. It takes six cycles, which sets the pile-up resolution to
37.5 ns.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - peak decision registered (amplitude, phase, position)
   * - 1
     - template address registered at the macro
   * - 2
     - read data captured in flops at the macro pins
   * - 3, 4
     - amplitude times four taps, two pipeline stages
   * - 5
     - subtraction into the correction line
   * - 6
     - the next peak decision sees the residual

The filter, the peak finder's phase estimate, the feature unit and the
template read rules are given in the section Strip pipeline.

Formats at a glance
-------------------

Every link word carries its type in bits 31 and 30, so words of raw blocks
and hit frames can be interleaved at record boundaries. The bit positions
are given in "Noatak-FEX interface", section Link words.

.. list-table::
   :header-rows: 1

   * - word type (bits 31:30)
     - contents
   * - 00 control
     - frame header, frame trailer or raw block header
   * - 01 hit high
     - channel, coarse time, fine time, four flags
   * - 10 hit low
     - charge, amplitude, two overlap flags
   * - 11 raw
     - two 12-bit samples and three flags per strip

A hit record has 60 payload bits in two words.

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - channel
     - 4
   * - coarse time
     - 16
   * - fine time, in 1/64 sample
     - 6
   * - charge, short float
     - 16
   * - amplitude
     - 12
   * - earlier and later neighbour inside the template span
     - 2
   * - saturated, third template, window truncated, template not valid
     - 4

The charge is the windowed sum of a 24-bit signed accumulator, sent as a
16-bit float with sign s, a 3-bit exponent e from 0 to 6 and a 12-bit
mantissa m. Its value is (-1)^s x m x 16^(e-2), the leading hex digit of m is
nonzero, and zero is all zeros. The exponent bias of 2 lets the magnitudes
1 to 255 be exact. The leading digit is found per hex digit, as the MOSIBIT
logic of the reference does. Rounding is to nearest even with a guard bit
(the top dropped bit) and a sticky bit (the OR of the three bits under it
and of every lower dropped digit), so 0x1228 gives 0x122 and 0x1229 gives
0x123. A round-up that carries out of the mantissa renormalizes by one hex
digit and needs no second rounding.

Each accepted trigger gives one hit frame (header, matched hit records,
trailer) and one raw block (header and W raw words, W at most 16) for each
ring buffer enabled in the raw mask. ``ro_last`` marks the last word of
every frame and block. Raw blocks have priority on the link because a ring
buffer keeps only 256 samples.

The link moves one word a cycle. At the sustained rate of one hit record
per three cycles, hits take 2/3 of it. The peak workload has a trigger
every 256 cycles, windows that tile time and W = 4 on all eight ring
buffers, which gives 171 hit words, 2 frame words and 8 x (1 + 4) = 40 raw
words in 256 cycles. The link is then 213/256 = 83% busy.

.. include:: spec/strip.rst

.. include:: spec/group.rst

.. include:: spec/hub.rst

.. include:: spec/control.rst

Floorplan
---------

The figures in this section are planned. They rest on the plan's cell
counts and on the kit's macro sizes, and the first synthesis replaces the
cell figures (see Cell and area budget).

Outline
~~~~~~~

The block lies between the ADC bank to the south and the serializer to the
north, so samples enter on the south edge, readout and trigger leave on the
north edge, and the control and test ports are on the west edge. A row of
four partitions runs along the south edge, and the top fills a strip along
the north edge.

.. list-table::
   :header-rows: 1

   * - dimension
     - um
     - made of
   * - width
     - 5,590
     - 40 west margin, 4 x 1,370 partitions, 3 x 20 channels, 10 east margin
   * - height
     - 1,236
     - 10 south margin, 1,036 partition, 190 top strip

The outline is 6.91 mm2 at 4.52:1, within the 7 mm2 ceiling. The 40 um
west margin carries the control and test port buffers, the 10 um south
margin the ADC port buffers, and the 20 um channels
the repeaters and the ``clk_core`` entry. The partitions' lower left
corners are at x = 40, 1,430, 2,820 and 4,210 um, y = 10 um, and all four
copies are placed R0.

At 7 mm2 and 4.5:1 the outline would be 5,612 x 1,247 um. Keeping the
margins, channels and top strip, the partition could grow to
1,376 x 1,047 um, which gives 997,700 um2 of free core, which at
62% holds 20.5 um2 per cell (with the 8% for tree and repair). Above that
figure the ceiling is at risk, and the remedies are taken in this order:
trim flop-heavy structures, raise the top's utilization, then lower
``STRIPS``.

Partition
~~~~~~~~~

The partition is 1,370 x 1,036 um. Its six SRAMs form a column flush with
the east edge. The template memories of strips 0 and 1 form the southern
pair, the two ring buffers the middle pair and the template memories of
strips 2 and 3 the northern pair. In each pair the lower macro is MX and
the upper one R0, so their pins, which all lie on the macro's south edge in
the kit's abstract, face each other across a pin channel of at least 40 um.
The read-data flops sit in that channel, next to the pins.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um2)
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36
     - 4
     - 201,956
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - 2
     - 192,533
   * - total
     -
     - 6
     - 394,490

The column is 784.48 um wide and at least 4 x 64.36 + 2 x 136.97 + 3 x 40 =
651.4 um tall. The remaining 384.6 um of height is split into four equal
gaps of 96.2 um, at the south end, between the pairs and at the north end,
which hold logic. The strip logic fills the west 585.5 um (1,370 less the
column width) and reaches into the gaps, the channels and the 81.65 um
notch that the narrower two-port macros leave west of the middle pair.

Every macro has a 5 um halo on each side that does not lie on the
partition edge, 48,390 um2 in all. The free core is therefore
1,419,320 - 394,490 - 48,390 = 976,440 um2.

Top strip
~~~~~~~~~

The top strip is 5,590 x 190 um above the partitions (y = 1,046 to
1,236 um). Its west end holds the ``clk_hk`` logic, ``reg_port``,
``power_seq`` and ``mbist_ctrl``, next to the control and test pins. The
hub (``hit_buffer``, ``trigger_matcher``, ``raw_collect``,
``readout_framer``) lies under the trigger and readout pins. The merge
stages, the clamps and each group's configuration bank sit above their
group. The merge and raw paths run along the strip, never over a
partition, and are registered at least every 1 mm.

The two hit-buffer SRAMs stand side by side against the north edge in R0,
so that their pins face south into the hub logic. The pair is 1,405.7 um
wide and centred on x = 2,810 um, above the clock root. They
leave 48 um of rows below their halo, which is 24,000 um2 in each 500 um
window and holds 720 cells at 65%. The configuration banks of ``u_group1``
and ``u_group2`` take most of that, so the hub logic stands beside the
SRAMs.

The strip has 1,062,100 um2, less 192,533 um2 of SRAM and 9,870 um2 of
halo, leaving 859,700 um2 free. The top's 22,000 cells need 475,200 um2 at
21.6 um2 each, which is 55% of it. No 500 um window of the strip is planned
above 65%. The table spreads the top's budget (see Cell and area budget)
over the strip. It assumes that each group's bank (1,500 cells) and clamps
(375 cells) lie above its group, the shared registers (1,000 cells) at the
west end and the time stamp and miscellaneous logic in the hub.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - free area (um2)
     - cells at 65%
     - planned cells
     - utilization
   * - west end
     - 0 to 1,045
     - 198,550
     - 5,975
     - 5,380
     - 59%
   * - hub
     - 1,045 to 5,045
     - 557,600
     - 16,780
     - 15,890
     - 62%
   * - east end
     - 5,045 to 5,590
     - 103,550
     - 3,116
     - 730
     - 15%

The hub reaches east to x = 5,045 um rather than covering only the middle
3.5 mm (1,045 to 4,545 um). With the hub in the middle 3.5 mm, that
stretch would hold 15,210 cells on 462,600 um2, which is 71%, while the
east end stayed at 15%.

Utilization
~~~~~~~~~~~

Utilization is the standard-cell area over the core area less the macros
and their halos. The target is 62% in the partition. Cell areas are
planned at 20 um2 per synthesized cell, plus 8% more cells for the clock
tree and repair, so 21.6 um2 per cell.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - cell area (um2)
     - free core (um2)
     - utilization
   * - partition
     - 28,000
     - 604,800
     - 976,440
     - 61.9%
   * - top strip
     - 22,000
     - 475,200
     - 859,700
     - 55.3%

The 20 um2 basis is lower than the flop budget implies. The kit's scan
flop (``sg13g2_sdfbbp_1``) is 63.5 um2. With the partition's 6,000 flops and
22,000 other cells at an average of 11 um2, the partition comes to
22.3 um2 per cell, and the top with 4,500 flops to 21.7 um2. A fifth of
the cells as flops gives 21.5 um2. All three are above the 20.5 um2 at
which the ceiling is at risk, so the first synthesis decides between the
basis and the remedies.

Clocks
------

``clk_core`` enters on the south edge at x = 2,810 um, in the channel
between ``u_group1`` and ``u_group2``, and rises 1,141 um up the channel
to the tree root in the middle of the strip. Each partition's clock pin is
at the middle of its north edge (x = 725, 2,115, 3,505 and 4,895 um), so
the branches to the partitions are 2,085, 695, 695 and 2,085 um long and
the tree is symmetric about the root. The top's tree balances each
partition's clock pin against the insertion delay that the partition's
timing view carries, so the flops of both levels see aligned clocks. A
partition's own tree starts at its clock pin. ``clk_hk`` enters on the west edge and serves only the west end.

Leaf clusters hold at most 8 sinks, because the kit's Liberty sets a
default fanout limit of 8 and that limit binds the tree. A partition with
about 6,000 flops then needs 750 leaf buffers and four levels of buffers
under the root.

Each SRAM clock pin is clocked 0.8 ns ahead of the register clock pins at
the slow corner. This covers the ``CLK`` and ``BIST_CLK`` pins of every
port, 16 pins in each partition and 8 in the top. The advance is needed on
the read side and on the hold side.

.. list-table::
   :header-rows: 1

   * - path (slow corner)
     - slack without advance (ns)
     - slack with 0.8 ns (ns)
   * - read data (clock-to-output 5.15 to 5.4, derated 5.67, against 5.86)
     - 0.19
     - 0.99
   * - address, data and enables (period less 0.85 enable setup)
     - 5.21
     - 4.41
   * - data-input hold (1.03 against a minimum flop clock-to-output of 0.30)
     - -0.78
     - 0.02

The read budget of 5.86 ns is the period less 0.19 ns uncertainty and
0.2 ns setup of the read-data flop. The advance leaves 0.02 ns of hold
margin at the slow corner. At the fast corner the advance shrinks with the
cell delays, which are about 0.45 of the slow corner's, to about 0.36 ns, against 0.40 ns data-input hold and 0.14 ns
minimum clock-to-output, which leaves 0.05 ns. Hold at every SRAM input is
therefore repaired with 0.1 ns of margin at both corners, and the input
side's 4.4 ns pays for the delay cells.

Power grid and IR drop
----------------------

The partitions have Metal1 rails, Metal5 straps (also across the SRAMs'
Metal4 supply pins) and TopMetal1 straps, which carry the partition's
supply pins. The partitions route on Metal1 to Metal5. The top routes
signals up to TopMetal1 and joins the partitions from TopMetal2 straps that
run along the length (VDD_SW over the partitions, VDD_AON over the strip,
VSS over both). It grids its own area like a partition.

The chip's TopMetal2 taps are evenly spaced along the length and are the
top's IR-drop sources.

.. list-table::
   :header-rows: 1

   * - rail
     - taps
     - x at tap centres (um)
   * - VDD_SW
     - 6
     - 466, 1,398, 2,329, 3,261, 4,192, 5,124
   * - VSS
     - 6
     - 466, 1,398, 2,329, 3,261, 4,192, 5,124
   * - VDD_AON
     - 4
     - 699, 2,096, 3,494, 4,891

The static drop may be 2% per rail at 1.25 times the peak workload's
power. The drop scales with current, so this is 1.6% at the workload's
power. The drops of the two levels add, so each level is allowed 0.8%
(9.6 mV at 1.2 V). The workload's power comes from the activity of bench
run ``workload``.

Scan
----

Scan uses muxed scan flops, stitched by location after a first global
placement. Every chain lies in one clock domain and holds at most 1,300
flops, which is 52 us of shift at 25 MHz.

.. list-table::
   :header-rows: 1

   * - level
     - domain
     - chains
     - ports
   * - ``fex_group`` (each)
     - ``clk_core``
     - 6
     - ``test_scan_in[6g+5:6g]`` of group g
   * - ``noatak_fex``
     - ``clk_core``
     - 4
     - ``test_scan_in[27:24]``
   * - ``noatak_fex``
     - ``clk_hk``
     - 1
     - ``test_scan_in[28]``

The 29 chains use ``test_scan_in[28:0]`` and ``test_scan_out[28:0]``
with the same index. With about 6,000 flops a group chain holds about
1,000, and the top's clk_core chains hold about 1,050. No chain ends on a
synchronizer's first stage, because that flop's captured value can be
metastable and the scan output would pass it straight to the tester.
``test_scan_en`` has its own buffer tree, built like a clock tree to the
fanout limit of 8. Group scan outputs pass the clamps, which are
transparent in ``test_mode``.

Port budgets
------------

The top's port delays are the targets of "Noatak-FEX hand-off", section
Targets. Every port delay counts from the mean arrival of its clock at the
registers of that level, so the clock's insertion delay is part of no
budget and the chip top accounts for it. Setup uncertainty is 3% of the
period (0.19 ns on ``clk_core``) and hold uncertainty 50 ps, with a 5%
derate on cells and nets. Every port is driven by or loads the equivalent
of ``sg13g2_buf_4`` and 20 fF. Minimum delays are 0 ns.

.. list-table::
   :header-rows: 1

   * - port
     - clock
     - delay outside (ns)
     - left inside (ns)
   * - ``adc_data``
     - ``clk_core``
     - input 2.5
     - 3.56
   * - ``trig_valid``, ``trig_time``
     - ``clk_core``
     - input 3.1
     - 2.96
   * - ``ro_data``, ``ro_valid``, ``ro_last``
     - ``clk_core``
     - output 2.8
     - 3.26
   * - ``ro_ready``
     - ``clk_core``
     - input 2.8
     - 3.26
   * - ``reg_*``
     - ``clk_hk``
     - input and output 22
     - 26.5
   * - ``test_scan_in``, ``test_scan_out``, ``test_mbist_done``, ``test_mbist_fail``
     - chain's clock
     - input and output 40% of the period (16 in ``shift``)
     - 22.8 in ``shift``

The partition's budgets follow from the top's.

.. list-table::
   :header-rows: 1

   * - partition port
     - delay outside (ns)
     - left inside (ns)
   * - ``adc_data``
     - input 2.8
     - 3.26
   * - every other input
     - input 3.75
     - 2.31
   * - every output
     - output 3.75
     - 2.31

The ADC samples are not registered in the top. They pass a port buffer in
the 10 um south margin straight into the partition, so the partition's
2.8 ns is the top's 2.5 ns plus 0.3 ns for that buffer and its wire.

Every other partition input comes from a flop in the top. Paths from the
top into a group get 60% of the period outside the partition (3.75 ns, for
the top flop's clock-to-output and the route from the strip), and the
partition keeps the other 2.5 ns less uncertainty. Group outputs leave
from flops, pass the clamps and end at the top's flops. They get the same
split, so the clamp gate, the route to the bank or merge stage and the top
flop's setup share 3.75 ns, and the partition's clock-to-output and pin
buffer share the rest.

Constraints by mode
-------------------

``clk_core`` and ``clk_hk`` are asynchronous in every mode. Every path
between them ends in a two-flop synchronizer or in data held stable and
qualified by one. Such paths, and those from the resets and the static test
inputs and to ``pwr_sw_en``, are bounded to one ``clk_core`` period without
clock latency and have no hold check, so a value settles within the first
cycle of the receiving synchronizer. Every timing exception carries a
written reason in the constraint file.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - clocks (ns)
     - case analysis
   * - top
     - ``func``
     - 6.25, 50
     - ``test_mode`` 0, ``test_scan_en`` 0, ``test_mbist`` 0
   * - top
     - ``standby``
     - 6.25, 50
     - as ``func``, clamps engaged, partitions left out
   * - top
     - ``shift``
     - 40, 40
     - ``test_mode`` 1, ``test_scan_en`` 1
   * - top
     - ``bist``
     - 6.25, 50
     - ``test_mbist`` 1
   * - partition
     - ``func``
     - 6.25
     - ``test_mode`` 0, ``test_scan_en`` 0, ``bist_en`` 0
   * - partition
     - ``shift``
     - 40
     - ``test_mode`` 1, ``test_scan_en`` 1
   * - partition
     - ``bist``
     - 6.25
     - ``bist_en`` 1

In ``standby`` the clamp enable is set by case analysis so that every
clamp output is a constant 0, and the unpowered partitions are neither
start nor end points. ``test_mbist`` reaches the SRAMs' BIST enables
through logic only, so case analysis selects the functional or the BIST
ports of every macro.

Cell and area budget
--------------------

The budget counts synthesized cells, 134,000 in all with 26 SRAMs. The
clock tree and repair add 8%, about 144,700 cells as placed. The figures
are planned. They will be compared with the first synthesis, which
reports cells, flops and area for each unit and has not yet been run.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - cells
     - flops
     - cell area at 21.6 um2 (um2)
   * - fex_group
     - ``fex_strip`` (4 x 6,000)
     - 24,000
     -
     - 518,400
   * - fex_group
     - ring buffers, merge, raw port, BIST, boundary
     - 4,000
     -
     - 86,400
   * - fex_group
     - total of one partition
     - 28,000
     - 6,000
     - 604,800
   * - top
     - registers (``cfg_regs`` and banks)
     - 7,000
     -
     - 151,200
   * - top
     - hub
     - 9,500
     -
     - 205,200
   * - top
     - ``mbist_ctrl``
     - 2,000
     -
     - 43,200
   * - top
     - hk side (``reg_port``, ``power_seq``)
     - 1,000
     -
     - 21,600
   * - top
     - clamps and buffers
     - 1,500
     -
     - 32,400
   * - top
     - time stamp and miscellaneous
     - 1,000
     -
     - 21,600
   * - top
     - total
     - 22,000
     - 4,500
     - 475,200
   * - block
     - 4 partitions and top
     - 134,000
     - 28,500
     - 2,894,400
