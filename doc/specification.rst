Noatak-FEX specification
========================

Noatak-FEX is the waveform feature extractor of the readout ASIC for the
scintillator-strip muon detector. It takes 8 SiPM strip waveforms, sampled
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
supply VDD_SW. Each partition serves ``STRIPS`` = 2 strips, and channel c =
group x ``STRIPS`` + strip, so channel c belongs to group c / 2 and strip
c mod 2. The requirements plan four strips per group and accept 2 to 4, and
the section Cell and area budget gives the reason for two. An off-chip load
switch drops VDD_SW between runs, while the top keeps its configuration,
counters and link.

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

This specification describes release 2.0 of the block. Releases 1.1 and
1.2 are engineering changes on the routed layouts of the release before
them, and they are given in the sections Release 1.1 layout and Release
1.2 layout. Release 2.0 is a new layout of both levels (section Power
recovery plan).

Units
-----

Every SRAM, clock gate and synchronizer is used through its wrapper
(``sram_1p_64x64``, ``sram_2p_256x32``, ``clock_gate``, ``sync_2ff``,
``reset_sync``), and so are the tie cells of ``REVISION``
(``revision_ties``). The cycle budget gives the rate or loop that the unit
must close at 6.25 ns.

.. list-table::
   :header-rows: 1
   :widths: 8 16 36 20 20

   * - level
     - unit
     - function
     - memories
     - cycle budget
   * - fex_group
     - ``fex_strip`` (x2)
     - baseline tracker, pole-zero filter, pulse splitter, feature unit
     - one ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - one sample a cycle, baseline loop 1 cycle, pile-up loop 6 cycles
   * - fex_group
     - ``ring_buffer`` (x1)
     - raw samples of both strips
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
     - trigger FIFO (8 deep, and 1 held by the search), window search of
       the hit buffer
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
     - ``revision_ties``
     - tie-cell pairs that hold the bits of ``REVISION``, inside ``cfg_regs``
     -
     - none, the value is constant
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
     - March C- over all 14 memories through their BIST ports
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
every 256 cycles, windows that tile time and W = 4 on all four ring
buffers, which gives 171 hit words, 2 frame words and 4 x (1 + 4) = 20 raw
words in 256 cycles. The link is then 193/256 = 75% busy.

.. include:: spec/strip.rst

.. include:: spec/group.rst

.. include:: spec/hub.rst

.. include:: spec/control.rst

Floorplan
---------

The floorplan follows from the measured cell areas. The floorplan stage of
the layout flow derives every size below from the synthesized netlist, the
kit's macro sizes and the layout settings, so the sizes move with the
netlist. The figures are those of route-13, which laid out both levels at
commit b0cac09.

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
     - 5,476.4
     - 40 west margin, 4 x 1,341.6 partitions, 3 x 20 channels, 10 east margin
   * - height
     - 1,197.56
     - 20 south margin, 792 partition, 385.56 top strip

The outline is 6.558 mm2 at 4.57:1 (route-13), within the 7 mm2 ceiling
and within 2% of the 4.5:1 target. The partitions' lower left corners are
at x = 40, 1,401.6, 2,763.2 and 4,124.8 um, y = 20 um, and all four
copies are placed R0.

The 40 um west margin carries the control and test port buffers, and the
20 um channels carry repeaters and the ``clk_core`` entry. The ADC inputs
keep their port buffers in the 20 um south margin, with the hold buffers
that repair puts on them, and their wires run straight up to the
partitions' pins. A 10 um margin overflowed its few horizontal tracks in
global routing under these wires and buffers (route-5).

The partition's height is a setting and its width follows from its cell
area. At 792 um the partition is lower and wider than the plan's 1,036 um,
which leaves the top's strip room to be taller within the 4.5:1 outline.
The strip needs that height for its wiring (section Top strip). The plan
put the outline at 5,590 x 1,236 um (6.91 mm2) for four strips per group
and 20 um2 per synthesized cell.

Partition
~~~~~~~~~

The partition is 1,341.6 x 792 um (route-13), and its core runs from
(10.08, 11.34) to (1,331.52, 778.68) um, 203 rows of 3.78 um. Its three
SRAMs form a column that ends 30 um short of the east edge of the core.
That channel carries the strips' wires north past the memories' east
ends, and at 22 um it overflowed on Metal2 and Metal4 (route-12). Every
memory stands alone in R0 with its pins facing the gap below it, which
holds the memory's read-data logic. Every macro starts on a row edge and
has a 5 um halo.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um2)
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36
     - 2
     - 100,978
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - 1
     - 96,267
   * - total
     -
     - 3
     - 197,245

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - lower left corner (um)
   * - ``strip[0].u_strip.u_splitter.u_memory.u_macro``
     - R0
     - 517.04, 200.34
   * - ``strip[1].u_strip.u_splitter.u_memory.u_macro``
     - R0
     - 517.04, 457.38
   * - ``ring[0].u_ring.u_sram.u_macro``
     - R0
     - 598.69, 608.58

The gap below each template memory holds that memory's read-data logic and
the strip's pulse splitter, which reads it, at 70% density over the
memory's width, and the gap below the ring buffer its read-data logic. The
column's 265.69 um of memories leave 501.65 um of the core's 767.34 um,
which the needs of the gaps and the shares 0.2, 0.2, 1.5 and 0.5
(``GAP_SHARES``, from south to north) divide. The gaps come to 190.60 um
below each template memory, 87.57 um below the ring buffer and 32.89 um at
the north end. A placement region holds the read-data logic of each memory
in its gap during global placement. With two templates facing one channel,
each splitter's wires ran past the memories' east ends to wherever the
placer had spread it (route-10).

The core width is found from the cell area. The synthesized netlist of
route-13, with every flop counted as its scan flop, has 453,714 um2 of
cells. With 8% for the clock tree and repair (``CELL_GROWTH``, 7.5%
measured in route-10) at the 62% target this needs 790,341 um2 of free
core. The macros take 197,245 um2 and their halos 25,675 um2, so over
767.34 um the core must be 1,320.5 um wide. The flow widens it in steps of
ten sites (4.8 um) from its first estimate to 1,321.44 um, and the margins
give 1,341.6 um. The planned utilization is then 61.9% of 791,074 um2 of
free core. The strip logic fills the 502 um west of the column's halo, the
gaps and the 81.65 um notch that the narrower ring buffer leaves west of
it.

The wires into the memories' pins enter each gap from the west. Global
routing overflowed at these mouths while the rows there were full, so a
placement blockage 120 um deep, west of the memories' halo, holds cells in
each mouth to half density (``MOUTH_BLOCKAGE``). The blockages span
x = 392.04 to 512.04 um below the template memories and 392.04 to
593.69 um below the ring buffer.

The signal pins stand on the north edge over the logic west of the column,
and ``adc_data`` on the south edge, 31.92 to 532.56 um from the west edge.
``clk_core`` is in the middle of the north edge, at x = 670.74 um.

Top strip
~~~~~~~~~

The top strip is 5,476.4 x 385.56 um above the partitions (y = 812 to
1,197.56 um). The strip carries every wire between the partitions and the
hub, so it is sized to 30% utilization (``CORE_UTILIZATION``). Sized to
58% (260 um), it left global routing 88,000 tracks short, with Metal3 and
Metal5 at 82% of their capacity (route-2). At 34% the detailed router once
left 44 violations over the west hit-buffer memory (route-8).

In route-13 the top's netlist holds 476,030 um2 of cells with scan flops.
Repair grows the strip's cells by about 18%, mostly with slew buffers on
the nets that run along it, so at 30% they need 1,872,383 um2. The two
hit-buffer memories with their halos block 205,240 um2 more. Spread over
the block's width, and with the 5 um halo over the partitions, this gives
384.4 um, and 385.56 um in whole rows of 3.78 um. The strip is never made
lower than the planned 190 um.

The west end holds the ``clk_hk`` logic, ``reg_port``, ``power_seq`` and
``mbist_ctrl``, next to the control and test pins. Each group's
configuration bank and clamps lie in a stripe above that group. The merge
and raw paths run along the strip, never over a partition, and are
registered at least every 1 mm. Repair cuts every net into pieces of at
most 400 um, so the register, template and BIST broadcasts get repeaters
along the strip.

The two hit-buffer memories stand against the north edge in R0, with their
pins facing south, 1,000 um apart (``STRIP_MACRO_GAP``) and centred on the
channel below at x = 2,753.2 um. They span 1,550.37 to 2,253.2 um and
3,253.2 to 3,956.03 um at y = 1,057.51 um. Their halos are 10 um at the
sides and 5 um below. Side by side, 20 um apart, they left the strip
245 um below them for the traffic between the west units, the hub and the
groups, and global routing overflowed by 3,009 tracks on Metal3 and Metal5
there (route-12). Apart, the hub between them has the strip's full
height. The hub (``hit_buffer``, ``trigger_matcher``, ``raw_collect``,
``readout_framer``) takes a band along the north edge from 1,045 um to
545 um short of the east edge, around the memories. The trigger pins stand
in the 200 um west of the west memory's halo (x = 1,340.37 to 1,540.37 um)
and the readout pins in the 200 um east of the east memory's halo
(3,966.03 to 4,166.03 um), which keeps the hub at both ends of the
memories.

The units are guided by regions, each as large as its cells need at 60%.
The regions hold only during global placement, because repair may not put
a buffer into a region that the buffer is not a member of. The figures are
from the floorplan stage of route-13.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - depth (um)
     - cells
     - cell area (um2)
   * - west end
     - 0 to 113.28
     - the strip
     - 1,135
     - 25,634
   * - each group's stripe
     - over its group
     - 18.9
     - 327
     - 14,201 to 14,207
   * - hub band
     - 1,045 to 4,931.4
     - 158.76
     - 11,576
     - 241,072

The band's depth covers the hub's cells at 60% and the memories with their
halos, over the band's length.

No 500 um window of the strip may be above 65% utilization. Windows are
stepped by 100 um, and the table gives every fifth. In route-13 every
window of the routed strip meets the limit. The fullest, from 2,100 to
2,600 um at the east end of the west hit-buffer memory, holds 58.0%.

.. list-table::
   :header-rows: 1

   * - window from x (um)
     - utilization (route-13)
   * - 0
     - 22.0%
   * - 500
     - 17.3%
   * - 1,000
     - 42.2%
   * - 1,500
     - 30.0%
   * - 2,000
     - 55.7%
   * - 2,100 (fullest)
     - 58.0%
   * - 2,500
     - 55.2%
   * - 3,000
     - 43.6%
   * - 3,500
     - 21.9%
   * - 4,000
     - 34.1%
   * - 4,500
     - 29.2%
   * - 4,976 (last)
     - 3.9%

Utilization
~~~~~~~~~~~

Utilization is the standard-cell area over the core area less the macros
and their halos. The target is 62% within 1 point in the partition. The
top strip is sized at 30% for its wiring, and global placement spreads its
cells to a density of 45%, which leaves room in every window for the
buffers of repair. The figures of the strip count only the core above the
partitions.

.. list-table::
   :header-rows: 1

   * - level
     - cell area (um2)
     - growth
     - free core (um2)
     - utilization
   * - partition, planned at floorplan
     - 453,714
     - 8% allowed
     - 791,074
     - 61.9%
   * - partition, routed (route-13)
     - 492,624
     - 8.6%
     - 791,074
     - 62.3%
   * - top strip, planned at floorplan
     - 476,030
     - 18% allowed
     - 1,889,323
     - 29.7%
   * - top strip, routed (route-13)
     - 607,728
     - 27.7%
     - 1,889,323
     - 32.2%

The partition's growth allowance was measured from synthesis to a routed
partition (7.5% in route-10). In the top, repair grew the cells by more
than the 18% allowed for, and the strip still stands near a third.

The plan counted 20 um2 per synthesized cell. Synthesis gave 14.6 um2 in
the partition and 17.6 um2 in the top (synth-2), before scan replacement,
which adds about 15 um2 for each flop. The outline therefore comes to
6.558 mm2 rather than the planned 6.91 mm2, even with the strip sized to
under a third.

Routing
~~~~~~~

The partition routes signals on Metal2 to Metal5, and Metal1 carries only
the rails and the cells' own pins. The top routes signals on Metal2 to
TopMetal1. The partition's supply pins are on TopMetal1 and the top's on
TopMetal2.

Global routing still ends with overflow at both levels, and the detailed
router then finishes without a violation. The overflow is an open item of
sign-off. To leave the horizontal layers to the strip's long traffic,
global routing keeps a reserve of only 0.05 on Metal3 and Metal5 at the
top, where the cells take about a third of the area.

.. list-table::
   :header-rows: 1

   * - level (route-13)
     - global routing overflow (tracks)
     - tightest area
     - detailed routing violations
   * - ``fex_group``
     - 54, 39 of them on Metal5
     - the west end of the ring buffer's memory, in the 36 um band above
       it and at the mouth of the gap below it
     - 0
   * - ``noatak_fex``
     - 28, on Metal5 and Metal3
     - near the east end of the west hit-buffer memory
     - 0

Partition inputs
~~~~~~~~~~~~~~~~

The top must drive every input pin of the partition, except ``clk_core``
and the static ``test_mode``, with a transition of at most 0.4 ns. The
partition's timing views are characterized across this slew and carry it
as each input pin's ``max_transition``, because an SDC cannot name a
partition's pins. The top's repair and sign-off's electrical check both
read it there. The template, configuration and BIST broadcasts run up to
4 mm along the strip into the partitions, and without the bound they
reached the pins with slews of 0.65 to 1.16 ns, beyond the views' tables,
where flat timing of both levels found setup paths that the top's own run
had passed (flat-1). The repeaters that meet the bound stand at most
400 um apart.

Spare cells
~~~~~~~~~~~

From release 1.1 both levels carry spare cells, so that a later logic fix
can be made in metal alone. A cluster of one spare of each kind stands in
every tile of a grid of at most 200 um pitch over the level's core that
holds placed cells, at the tile's centre or on the free sites nearest it.
Where a placed cell is still farther than 150 um from a spare of some kind,
a single spare of that kind is added beside it. No placed cell is then
farther than 150 um from a spare of each kind.

Every spare has a tie-high cell of its own beside it, which holds all its
inputs high on the level's own supply (VDD_SW in the partitions, VDD_AON at
the top). The spare outputs are left open. The spare flop's clock is tied
like its other inputs and is not on the clock tree, and the flop is on no
scan chain. Spares, their tie cells and the tie nets are dont_touch, and
every name starts with ``spare_``.

Inverters and buffers serve polarity and drive fixes and hold repair. A
NAND2 or a NOR2 builds any two-input function. The AND-OR-invert gives a
gated term or a mux-like fix in one cell, the MUX2 a select, and the flop
with asynchronous reset a retimed or added state bit.

The spares are placed by a script on sites that fillers held in release
1.0, and no cell of release 1.0 moves. They take 1.1% of the partition's
cell area, which brings its utilization from 62.3% to 63.0%, and 1.7% of
the top's. The top needs more for its area because its cells are spread
thinly along the 5.5 mm strip, and the 150 um reach sets the number of
clusters there. Release 1.2 uses 8 of the top's 66 MUX2 spares (section
Release 1.2 layout).

.. list-table:: Spare cells (release-1.1 layout)
   :header-rows: 1

   * - kind
     - cell
     - ``fex_group``
     - ``noatak_fex``
   * - inverter
     - ``sg13g2_inv_2``
     - 28
     - 65
   * - buffer
     - ``sg13g2_buf_2``
     - 30
     - 65
   * - NAND2
     - ``sg13g2_nand2_1``
     - 32
     - 65
   * - NOR2
     - ``sg13g2_nor2_1``
     - 30
     - 65
   * - AND-OR-invert
     - ``sg13g2_a21oi_1``
     - 34
     - 65
   * - MUX2
     - ``sg13g2_mux2_1``
     - 33
     - 66
   * - flop with asynchronous reset
     - ``sg13g2_dfrbpq_1``
     - 39
     - 65
   * - tie-high, one for each spare
     - ``sg13g2_tiehi``
     - 226
     - 456
   * - clusters on the grid, and single spares added for reach
     -
     - 28 and 30
     - 65 and 1
   * - area of spares and their tie cells
     -
     - 5,383 um2
     - 10,286 um2
   * - farthest placed cell from a spare of some kind
     -
     - 149.6 um
     - 147.4 um

Revision ties
~~~~~~~~~~~~~

``REVISION`` takes its value from ``revision_ties``
(``u_cfg_regs.u_revision``), whose parameter ``VALUE`` is the
``REVISION_VALUE`` of ``cfg_regs``. For each of the 16 bits the wrapper
holds a pair of tie cells side by side, ``g_bit[i].u_high``
(``sg13g2_tiehi``) and ``g_bit[i].u_low`` (``sg13g2_tielo``). The bit is
wired to the cell that ``VALUE`` names, and the other cell of the pair is
kept with its output open. Synthesis keeps every pair (dont_touch), and
release 1.1's layout keeps every pair except the tie-low cells given
below.

A later release changes a bit in metal alone, by moving the bit's net from
the output pin of one cell of its pair to that of the other (``L_HI`` of
``u_high``, ``L_LO`` of ``u_low``). The two cells abut in one row, 1.92 um
apart. No base layer changes, which includes active, poly, contacts and
the Metal1 inside the cells.

The specification of release 1.1 said that such a move redraws only the
bit net's connection at the pins, a Via1 moved from one Metal1 output pin
to the other and a Metal2 stub lengthened by the 1.92 um between them.
This does not hold in release 1.1's layout. Every Metal2 track between the two pins of bit 0's
pair carries a vertical wire of another net, and two nets run through
from 855.3 to 876.2 um in y. No path on Metal2 alone exists there, and a
search over 30 um around the pair found none. The net of a moved bit is
therefore routed again by the router, like the nets of the spare cells
that a fix uses.

Release 1.1's layout also does not hold a tie-low cell of its own for
every bit that reads 0. The ECO of release 1.1 shared tie-low nets, so
bits 2 and 4 take the tie-low cell of bit 2, and bits 5, 6, 7, 9, 11, 12,
14 and 15 take that of bit 12. The tie-low cells of bits 4, 5, 6, 7, 9,
11, 14 and 15 are not in the layout. Setting one of these bits takes a
cut of the bit's branch from the shared net and a new wire to the bit's
tie-high cell, which is still a change in metal.

Release 1.2 changes the value from 0x0101 to 0x0102. It moves bit 0 from
``L_HI`` of ``g_bit[0].u_high`` to ``L_LO`` of ``g_bit[0].u_low``, and
bit 1 from ``L_LO`` of ``g_bit[1].u_low`` to ``L_HI`` of
``g_bit[1].u_high``.

Release 2.0 is a new layout, and every bit has a pair of its own. Placement
puts each pair beside the bit's read cell and keeps Metal2 free from the
driving pin to the open one. ``make revision-pairs-check`` finds on the
routed top, for every bit, the Via1 to cut and a free Metal2 track to the
open pin. The reservation starts east of the driving pin, so a wire of
another net may still run within spacing of the stub from the bit's Via1.
One trial top of signoff-21, with other RTL, had that on bit 15, and a
clearance around the driving pin cost its routes 0.26 ns of setup, so the
check on each routed top is what holds the rule.

Release 1.1 layout
~~~~~~~~~~~~~~~~~~

Release 1.1 is an engineering change on the routed layouts of release 1.0,
and its stages are scripted under make. Both levels start from release
1.0's routed databases, rebuilt from committed files at four threads, and
the stage stops unless the rebuilt DEF and netlist of each level have the
checksums of route-13. The registers of the resynthesized netlist whose
fan-in reaches the new tie cells are the changed ones, bits 15:0 of
``misc_read``, and each must exist by name in release 1.0. Release 1.0
read 0 at 0x00E, so each changed bit takes its old data ORed with the new
term, read enable and address 0x00E and the bit's tie cell, and the old
cone stays as routed. The term is 24 cells that read the address and
access registers, which both releases name alike. Equivalence with the
resynthesized netlist proves the patch. Spare cells are then added at both
levels.

The new cells are placed on sites that fillers held and legalized with
every cell of release 1.0 locked. The patch's cells are repaired on the
placement's estimate and again on the global routes, with every cell and
net of release 1.0 held. Only the nets whose pins changed lose their
wires, and they are routed again incrementally, with antenna repair and
filler cells after. The routed
repair of the router then runs with every cell of release 1.0 locked. The
outline, the pins, the macros and the cells of release 1.0 keep the places
given above, which the sign-off's frozen check confirms.

Release 1.2 layout
~~~~~~~~~~~~~~~~~~

Release 1.2 changes the clear of the counters and sets ``REVISION`` to
0x00000102, in metal alone on release 1.1's routed layouts. In the
``clk_core`` cycle in which a write of 1 to ``CTRL`` bit 1 is performed,
each of the four counters takes that cycle's count, so that no event of
the cycle is lost ("Noatak-FEX interface", section Registers, and
"Noatak-FEX design review", finding C11). Outside that cycle nothing
changes. Only the next state of bit 0 of ``TRIGGERS``, ``HITS_WRITTEN``
and ``DROPPED_TRIGGERS`` and of bits 3:0 of ``LOST_HITS`` changes.

The sources in rtl/, tb/, model/ and tests/ are release 1.2's. The
patches in eco/1.2 record the change from release 1.1. They set the
``REVISION`` value, change the counters' clear and add bench run
``counter_clear``. Release 1.1's ``cfg_regs``, which its rebuild and the
runs on release 1.1's counters need, is kept in release/1.1.

Bench run ``counter_clear`` of the top-level testbench sweeps a trigger
acceptance, a hit written, a trigger dropped and a merge drop of several
hits across the ``clk_core`` cycles around the one in which a clear of
the counters is performed. It checks that each counter equals the events
from the clear's cycle on, and ``TRIGGERS`` also against the frames
received. The run fails on release 1.1's RTL and netlist (``make
bench-counters-old`` and ``make bench-netlist-counters-old``) and passes
on release 1.2's (``make bench-netlist-counters`` for the netlist). The
sign-off command's fault list holds release 1.1's clear as a fault of the
top.

Both levels start from release 1.1's routed layouts, rebuilt by make from
committed files, first release 1.0 and then the ECO of release 1.1. The
stage stops unless the rebuilt final DEF and netlist of each level have
the committed checksums of release-1.1.

The partition does not change. Its release 1.1 layout is taken as its
release 1.2 layout, and its DEF gets only a first comment line that names
the release, because the sign-off's frozen check refuses a start that is
byte for byte the final layout. The frozen check proves the partition
unchanged in logic, netlist, placement, base layers and every metal and
via layer.

The top's changed registers come from the equivalence checker's
difference between release 1.1's routed netlist and release 1.2's
synthesis. Nine registers differ, each with a counterexample. They are
bits 0 and 1 of ``misc_read``, which read ``REVISION``, and the seven
counter bits above. The script scripts/eco_spares.py simulates both
netlists bit-parallel on random patterns and on the counterexamples and
their variants. For each counter bit it finds the form
``new = select ? data : old``, in which old is the routed next state, select the clear of
the counters, which the routed netlist carries inverted on net
``u_cfg_regs._2953_``, and data the counter's increment bit. The
increment bits are ``trigger_accepted`` and ``trigger_dropped`` of the
trigger matcher and ``hit_written`` and ``lost_count[3:0]`` of the hit
merge.

A MUX2 spare in front of each flop's D input was tried first (eco-2). The
routed data paths into these registers had about 1.0 to 1.1 ns of slack at
the slow corner, and a MUX2 at the spares' spacing cost more than that,
since the nearest MUX2 spares stand 40 to 470 um from the flops. The top's
flow timing ended at -0.81 ns and then at -0.67 ns. The flop's own scan
multiplexer therefore makes the select, and D keeps its routed path.

Each changed flop's SCE takes scan enable OR the clear from one MUX2
spare beside the flops, ``spare_016_mux2``, 43 to 92 um from them. Its
select is the inverted clear and its other input scan enable, and its
third input stays on its tie-high cell. Each flop's SCD takes the scan
chain while scan enable is high and the increment bit otherwise, from a
MUX2 spare of its own, 129 to 467 um away. In functional mode, with scan
enable low, the flop loads the increment bit in the clear's cycle and D
in every other cycle. In shift SCE is high and SCD carries the chain as
before, and in capture the flop takes the functional next state. The
project's scan check follows a chain through such a multiplexer, in which
scan enable selects input A1, and follows scan enable through the shared
spare to SCE. Eight of the top's 66 MUX2 spares are used. No other cell is
added, removed, moved or resized, and no filler changes.

.. list-table:: Spares used by release 1.2 (top)
   :header-rows: 1

   * - register
     - flop pin
     - data
     - spare
     - distance from the flop (um)
   * - the seven counter bits
     - SCE
     - scan enable, clear
     - ``spare_016_mux2``
     - 43 to 92
   * - ``TRIGGERS`` bit 0
     - SCD
     - ``trigger_accepted``
     - ``spare_045_mux2``
     - 339
   * - ``HITS_WRITTEN`` bit 0
     - SCD
     - ``hit_written``
     - ``spare_015_mux2``
     - 226
   * - ``DROPPED_TRIGGERS`` bit 0
     - SCD
     - ``trigger_dropped``
     - ``spare_044_mux2``
     - 129
   * - ``LOST_HITS`` bit 0
     - SCD
     - ``lost_count[0]``
     - ``spare_017_mux2``
     - 188
   * - ``LOST_HITS`` bit 1
     - SCD
     - ``lost_count[1]``
     - ``spare_043_mux2``
     - 410
   * - ``LOST_HITS`` bit 2
     - SCD
     - ``lost_count[2]``
     - ``spare_014_mux2``
     - 467
   * - ``LOST_HITS`` bit 3
     - SCD
     - ``lost_count[3]``
     - ``spare_018_mux2``
     - 414

Bit 0 of ``REVISION`` moves from ``u_high`` (``L_HI``) to ``u_low``
(``L_LO``) of its pair, and bit 1 from ``u_low`` to ``u_high``. Each cell
that a bit leaves keeps an open net of its own. Release 1.1's layout
leaves no path on Metal2 alone between the pins of bit 0's pair (section
Revision ties), so the bit nets are routed again by the router like the
nets of the spares.

Only the nets whose pins changed lose their wires (40 nets), and they are
routed again incrementally with every cell locked. The detailed router
ends with no violation and no antenna violation, so no diode is needed,
which would be a new cell. A database is saved after each step.

The sign-off configuration of both levels carries the frozen check with
release 1.1's final DEF as its start. At both levels it keeps the ports,
the pins, the pin order, the outline, the placement, the clock tree and
the base layers, and at the partition also the logic and the netlist. It
names the metal and via layers that stay untouched.

The script scripts/mask_diff.py (``make mask-list``) compares release
1.1's and release 1.2's GDS of each level layer by layer, by a proof on
the hierarchy where one holds and by XOR otherwise, and lists the layers
that differ, which are the masks to make again. Every base layer must be
equal, and the comparison refuses a partition GDS with one cell moved by
a site (``make mask-list-bad``). The masks to make again are listed in
the README's release 1.2 section.

Clocks
------

``clk_core`` enters on the south edge at x = 2,753.10 um (route-13), in the
middle of the channel between ``u_group1`` and ``u_group2``, and rises up
the channel past the 812 um of margin and partition to the tree root in the
strip. Each partition's clock pin is at the middle of its north edge,
670.74 um from its west side (x = 710.74, 2,072.34, 3,433.94 and
4,795.54 um), so the branches to the partitions run about 2,040, 680, 680
and 2,040 um along the strip and the tree is symmetric about the root. A partition's own tree
starts at its clock pin. The top's tree counts each partition's clock pin
as a sink with the insertion delay that the partition's Liberty view gives
(``max_clock_tree_path``, 1.48 to 1.98 ns at the slow corner over the
view's range of input slews, route-13), and balances it against the top's
own flops. ``clk_hk`` enters on the west edge and serves only the west end.

Leaf clusters hold at most 8 sinks, because the kit's Liberty sets a
default fanout limit of 8 and that limit binds the tree.

.. list-table::
   :header-rows: 1

   * - level and clock (route-13)
     - flops
     - tree buffers
     - leaf buffers
   * - ``fex_group``, ``clk_core``
     - 3,600
     - 691
     - 500
   * - ``noatak_fex``, ``clk_core``
     - 4,982
     - 830
     - 648
   * - ``noatak_fex``, ``clk_hk``
     - 127
     - 23
     - 17

The sinks are the flops, the 8 SRAM clock pins of each level and, at the
top, the four partition clock pins. Buffers are counted by their names in
the final netlists, and those below clock gates are counted with
``clk_core``.

Each SRAM clock pin is clocked 0.8 ns ahead of the register clock pins at
the slow corner. This covers the ``CLK`` and ``BIST_CLK`` pins of every
port, 8 pins in each partition and 8 in the top. The advance is needed on
the read side and on the hold side. The layout flow sets a clock latency of
-0.8 ns on these pins before the tree is built, and the tree builds it as
skew, so the memories are reached that much earlier than the flops.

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

The read budget of 5.86 ns is the period less 0.19 ns uncertainty and 0.2 ns
setup of the read-data flop. The advance leaves 0.02 ns of hold margin at
the slow corner. At the fast corner the advance shrinks with the cell
delays, which are about 0.45 of the slow corner's, to about 0.36 ns, against
0.40 ns data-input hold and 0.14 ns minimum clock-to-output, which leaves
0.05 ns. Hold at every SRAM input is therefore repaired with 0.1 ns of
margin at both corners, and the input side's 4.4 ns pays for the delay
cells.

On the routed partition of route-7, with its extracted parasitics at the
slow corner and without derate, the tree reaches the memory clock pins
after 0.56 to 0.62 ns and the flops after 1.37 ns on average (1.61 ns at
the latest), so the memories lead the average flop by 0.76 to 0.81 ns. The
worst hold slack at an SRAM input is +0.179 ns slow and +0.116 ns fast in
the partition, and +0.129 ns slow and +0.080 ns fast at the top.

Power grid and IR drop
----------------------

Each partition has Metal1 rails, Metal5 straps (also across the SRAMs'
Metal4 supply pins) and TopMetal1 straps, which carry the partition's
supply pins. The top has the same rails and TopMetal1 straps in its own
rows, and joins the partitions from TopMetal2 straps that run along the
length (VDD_SW over the partitions, VDD_AON over the strip, VSS over both).
A wide ground strap on TopMetal2 along the partitions' north edge joins
the ground of both levels, and two straps along the margin below the
partitions, VDD_AON and VSS 5 um apart (the kit's TM2.bR), join the rows
there. Strap sizes are given in "Noatak-FEX integration
notes", section Power.

The chip's TopMetal2 taps are evenly spaced along the length and are the
top's IR-drop sources. The VDD_SW and VSS taps stand in the middle of six
equal parts of the width (912.73 um each) and the VDD_AON taps in the
middle of four (1,369.1 um each). VDD_SW taps are on the strap nearest the
middle of the partitions, VDD_AON taps on the strap nearest the middle of
the strip, and VSS taps on the ground strap along the partitions' north
edge. The positions below are those of the 5,476.4 um width (route-13).

.. list-table::
   :header-rows: 1

   * - rail
     - taps
     - x at tap centres (um)
     - y (um)
   * - VDD_SW
     - 6
     - 456.37, 1,369.10, 2,281.83, 3,194.57, 4,107.30, 5,020.03
     - 400.00
   * - VSS
     - 6
     - 456.37, 1,369.10, 2,281.83, 3,194.57, 4,107.30, 5,020.03
     - 805.80
   * - VDD_AON
     - 4
     - 684.55, 2,053.65, 3,422.75, 4,791.85
     - 990.00

The static drop may be 2% per rail at 1.25 times the peak workload's
power. The drop scales with current, so this is 1.6% at the peak
workload's power. The drops of the two levels add. The top's grid carries
the current of all four partitions along the die, so it is allowed 1.2%
(14.4 mV at 1.2 V), and the inside of a partition 0.4% (4.8 mV). The peak
workload is the running part of bench run ``workload``, from the rise of
``CTRL.run`` to the moment when the last trigger's frame has left the
link (section Power window).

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
with the same index. No chain ends on a
synchronizer's first stage, because that flop's captured value can be
metastable and the scan output would pass it straight to the tester.
``test_scan_en`` has its own buffer tree, built like a clock tree to the
fanout limit of 8. Group scan outputs pass the clamps, which are
transparent in ``test_mode``.

The chain lengths of route-13 are given below, and every chain meets the
limit.

.. list-table::
   :header-rows: 1

   * - chains
     - flops in each
     - run
   * - ``fex_group``, 6 on ``clk_core``
     - 600
     - route-13
   * - ``noatak_fex``, 4 on ``clk_core``
     - 1,246, 1,246, 1,246 and 1,244
     - route-13
   * - ``noatak_fex``, 1 on ``clk_hk``
     - 127
     - route-13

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
   * - ``rst_n``
     - input 1.56
     - 4.5
   * - every other input
     - input 3.75
     - 2.31
   * - every output
     - output 3.75
     - 2.31

The ADC samples are neither registered nor buffered at the top. Their
wires cross the 20 um south margin straight to the partition's pins, so the
partition's 2.8 ns is the top's 2.5 ns plus 0.3 ns for that wire and the
hold buffers that repair may put on it.

Every other partition input comes from a flop in the top. Paths from the
top into a group get 60% of the period outside the partition (3.75 ns, for
the top flop's clock-to-output and the route from the strip), and the
partition keeps the other 2.5 ns less uncertainty. Group outputs leave
from flops, pass the clamps and end at the top's flops. They get the same
split, so the clamp gate, the route to the bank or merge stage and the top
flop's setup share 3.75 ns, and the partition's clock-to-output and pin
buffer share the rest. The top's reset synchronizer for a group stands at
the group's ``rst_n`` pin, so the release gets 25% of the period outside
and the partition keeps 75% for its reset tree.

Constraints by mode
-------------------

``clk_core`` and ``clk_hk`` are asynchronous in every mode. Every path
between them ends in a two-flop synchronizer or in data held stable and
qualified by one. Such paths, and those from the resets and the static test
inputs and to ``pwr_sw_en``, are bounded to one ``clk_core`` period without
clock latency and have no hold check, so a value settles within the first
cycle of the receiving synchronizer. ``test_scan_en`` switches only while
the clocks run at the shift period, so it is bounded to 40 ns at both
levels in every mode that leaves it free. Every timing exception carries a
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
     - ``test_mode`` 0, ``test_scan_en`` 0
   * - top
     - ``standby``
     - 6.25, 50
     - as ``func`` and ``test_mbist`` 0, clamps engaged, partitions left out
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
     - ``test_mode`` 0, ``test_scan_en`` 0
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
start nor end points. ``test_mbist`` and ``bist_en`` reach the SRAMs' BIST
enables through flops, so every mode times both the functional and the
BIST ports of every macro. The ``func`` modes leave ``test_mbist`` and
``bist_en`` free, because BIST mode is entered and left while the clocks
run.

Cell and area budget
--------------------

The plan budgets synthesized cells for four strips per group, 134,000 in
all with 26 SRAMs, at 20 um2 each, and adds 8% for the clock tree and
repair, so 21.6 um2 per cell as placed.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - planned cells
     - planned flops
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

With four strips the partition came to 62,539 cells in synth-1 and, with
the strip's later RTL, to 50,815 cells with strips of 11,825 (synth-2). The
strip's flops were on budget at about 1,500, and the excess was arithmetic:
four 12 x 16 template multipliers, the residual line, the feature unit's
sums and the constant-fraction divider. Trimming flop-heavy structures, the
first of the plan's remedies, therefore could not close the gap, and the
second, a higher utilization in the top, does not shrink a partition.
``STRIPS`` is then set to the value in the accepted range of 2 to 4 that
brings the partition nearest 28,000 cells. At about 11,800 cells a strip and
3,500 for the rest, two strips give about 27,000 cells and three about
39,000, so ``STRIPS`` = 2. The design then has 8 channels and 14 SRAMs:
two template memories and one ring buffer in each partition, and the two
hit-buffer memories in the top.

The table compares synth-2 with the plan's budgets at 20 um2 per cell.
Areas are before scan replacement.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - budget
     - flops
     - budget
     - area (um2)
     - budget (um2)
   * - ``fex_group``, four strips
     - 50,815
     - 28,000
     - 6,935
     - 6,000
     - 752,918
     - 560,000
   * - ``fex_group``, ``STRIPS`` = 2
     - 27,813
     - 28,000
     - 3,498
     - 6,000
     - 404,889
     - 560,000
   * - ``noatak_fex``
     - 27,611
     - 22,000
     - 6,038
     - 4,500
     - 487,257
     - 440,000
   * - block, 4 partitions and top
     - 138,863
     - 134,000
     - 20,030
     - 28,500
     - 2,106,813
     - 2,680,000

The block's cells are 4% over the plan's total, but their area is 21%
under it, because a cell averages 14.6 um2 in the partition and 17.6 um2
in the top. The hub holds 19,889 of the top's cells against its 9,500
(synth-2), since its FIFOs hold whole raw blocks and search items. After
the hub, the group boundary stages and the configuration banks were
trimmed, the top's synthesis at commit 2cd27c4 came to 22,206 cells and
5,109 flops, 4,982 of them on ``clk_core``. The cells are 1% over the
budget and the flops 14%. The plan's cell count is an estimate, and the
size check of the sign-off command bounds the cells at 1.5 times the
locked figure. The section Readout hub gives the sizes of the hub's units.

Power recovery plan
-------------------

Release 2.0 is a new layout of both levels with the same function, made to
draw less power. This plan comes from the power study of release 1.2
(run power-1), which splits the sign-off's workload power at the typical
corner (``typ_1p20V_25C``) by level, unit and class, and adds the top alone
in standby. The sums equal the sign-off's figures at both levels. They are
those of signoff-17. Since the testbench's register master was fixed, the
partition's workload run is 79 us longer, all of it idle, and the
sign-off gives 20.05 mW a partition and 122.4 mW in all (signoff-19).

.. list-table:: Power of release 1.2 by class, workload run, mW (power-1)
   :header-rows: 1

   * - class
     - partition
     - top's own cells
     - block
     - standby, top alone
   * - clock tree
     - 3.61
     - 9.80
     - 24.25
     - 9.80
   * - registers, clock pins and clock-caused internal power
     - 9.56
     - 31.09
     - 69.33
     - 32.09
   * - registers, data
     - 0.88
     - 0.36
     - 3.88
     - 0.08
   * - combinational logic
     - 1.02
     - 0.87
     - 4.95
     - 0.45
   * - SRAMs
     - 5.44
     - 0.09
     - 21.86
     - 0.00
   * - leakage (in the rows above)
     - 0.006
     - 0.009
     - 0.034
     - 0.009
   * - total
     - 20.51
     - 42.22
     - 124.27
     - 42.42

The clock causes three quarters of the block's power and almost all of
the standby power. Only the strips' pulse pipelines (``u_pulse_gate``)
and the channel banks and template words of ``cfg_regs`` have clock gates.
The flops behind ``u_pulse_gate`` draw under 1 uW each of clock power,
against 6.3 to 7 uW for a flop on the free clock. The ring buffers'
memories are written in every cycle, 5.37 mW in each partition. Data
switching in registers and logic is 8.8 mW in all, and leakage is
negligible at this corner.

``CTRL.run`` is set in 11,199 of the workload's 112,298 ``clk_core``
cycles, the last 70 us of the run. The rest is bring-up (register writes
and template loads), so the sign-off's figure is close to the idle power.
While ``run`` is set the block draws 274.8 mW, 2.21 times the sign-off's
figure: 56.3 mW in each partition, where the strips' gated pipelines and
template memories run, and 49.5 mW in the top's own cells (power-1,
section Power while running). The bank table gives each bank's change
share over the whole run and while ``run`` is set, and the savings below
are given for both.

Clock gates
~~~~~~~~~~~

A bank of 16 flops or more gets a clock gate (``clock_gate``, on
``sg13g2_slgcp_1``) when its saving exceeds 0.1 mW. Its enable is the
RTL's own load condition where the always_ff block has one. Where the
register loads in every cycle, the enable is the condition under which
its value is read, as the bank table of power-1 gives it, and the design
review's finding C16 applies. The saving of a bank is its flops' clock
power, with their share of the leaf buffers, times the share of cycles in
which the bank does not change, less one gate. An enable can be on in a
cycle without a change, so each figure is an upper bound.

.. list-table:: Banks of the top that get clock gates (noatak_fex)
   :header-rows: 1

   * - unit and bank
     - flops
     - enable (RTL)
     - saving, workload (mW)
     - saving, standby (mW)
   * - ``raw_collect.word_fifo``
     - 480
     - ``word_push`` (raw_collect.sv, line 300)
     - 3.97
     - 4.14
   * - ``hit_merge.fifo_data``, 4 FIFOs
     - 4 x 116
     - ``push[g]`` (hit_merge.sv, line 96)
     - 3.87
     - 4.02
   * - ``trigger_matcher.item_fifo``
     - 248
     - ``item_push`` (trigger_matcher.sv, line 205)
     - 2.01
     - 2.13
   * - ``hit_data_q`` of the 4 group boundaries
     - 4 x 58
     - the group's clamped ``hit_valid`` (noatak_fex.sv, line 718)
     - 2.00
     - 2.08
   * - ``trigger_matcher.snapshot_entry``
     - 192
     - ``now[5:0] == 0`` (trigger_matcher.sv, line 170)
     - 1.59
     - 1.65
   * - ``cfg_regs.read_data``, 4 banks
     - 4 x 32
     - ``read_q`` (cfg_regs.sv, line 422)
     - 1.19
     - 1.19
   * - ``raw_word_data_q`` of the 4 group boundaries
     - 4 x 30
     - the group's clamped ``raw_word_valid`` (noatak_fex.sv, line 717)
     - 1.10
     - 1.10
   * - ``trigger_matcher.trigger_fifo``
     - 128
     - ``accept`` (trigger_matcher.sv, line 132)
     - 1.07
     - 1.10
   * - ``hit_buffer.ahead_time``
     - 128
     - ``fetched_keep`` (hit_buffer.sv, line 309)
     - 1.02
     - 1.09
   * - ``hit_merge`` reduction (``candidate``, ``pair``, ``quad``,
       ``reduced``, ``popped_time``, ``write_record``)
     - 263
     - the valid bit of each element, ``any_ready``, ``keep`` (hit_merge.sv,
       lines 156 to 245)
     - 2.05
     - 2.26
   * - ``hit_buffer`` (``port_a_data``, ``port_b_data``, ``write_data_q``,
       ``epoch_head``, ``epoch_time``, ``mark``, ``candidate``,
       ``merge_loss``, ``front_time``, ``removed_slot_time``)
     - 351
     - ``fetch_stage[1]`` and ``search_stage[1]`` with their BIST reads,
       ``writing``, ``epoch_push``, the valid bits (hit_buffer.sv, lines
       168 to 446)
     - 2.82
     - 3.03
   * - ``raw_collect`` (``block_fifo``, ``word_data``, ``first_time``)
     - 112
     - ``block_push``, ``raw_word_valid[group]``, ``trigger_take``
       (raw_collect.sv, lines 85 to 303)
     - 0.94
     - 0.96
   * - ``trigger_matcher`` (``match_record``, ``flight_entry``,
       ``snapshot_valid``, window offsets, ``raw_head``, ``search_head``,
       ``trigger_time``, ``window_start``, ``trigger_in_time``)
     - 252
     - ``ours``, ``read_grant || in_flight``, ``now[5:0] == 0``, a
       ``TRIG_WINDOW`` write, ``accept``, ``search_take``, ``trig_valid``
       (trigger_matcher.sv, lines 65 to 543)
     - 2.05
     - 2.15
   * - ``cfg_regs`` counters and ``misc_read``
     - 160
     - ``clear_counters`` or the counter's event, ``read_enable``
       (cfg_regs.sv, lines 224 to 267)
     - 1.40
     - 1.41
   * - ``readout_framer`` (``ro_data``, ``skid_data``, ``low_word``)
     - 94
     - ``ro_ready || !ro_valid``, ``load``, the record's handshake
       (readout_framer.sv, lines 110 to 142)
     - 0.73
     - 0.80
   * - ``reg_port`` (``access_wdata``, ``rdata_hold``) and
       ``group_raw_req_time``
     - 80
     - the core side's load conditions (reg_port.sv, lines 184 and 192),
       ``|raw_req_valid`` (noatak_fex.sv, line 453)
     - 0.65
     - 0.68
   * - all 62 gated banks of the top
     - 3,432
     -
     - 28.4
     - 29.8

Not gated: ``timestamp.now``, ``raw_collect.window_age`` and
``trigger_matcher.trigger_age``, which change in every cycle,
``hit_buffer.removed`` and ``removed_choice`` (96% change), and the
``clk_hk`` banks of ``reg_port`` and ``power_seq``, whose 0.1 mW in all is
not worth a gate. ``cfg_regs`` keeps its gates.

.. list-table:: Banks of the partition that get clock gates (fex_group, each of four)
   :header-rows: 1

   * - unit and bank
     - flops
     - enable (RTL)
     - saving, workload (mW)
   * - ``group_hit_merge.entry``, 2 queues
     - 2 x 112
     - ``push`` of its strip (group_hit_merge.sv, line 84)
     - 1.86
   * - ``pulse_splitter.memory_wdata``, 2 strips
     - 2 x 64
     - ``write_go`` (pulse_splitter.sv, line 167)
     - 1.14
   * - ``tpl_data_q``
     - 64
     - ``tpl_req`` (fex_group.sv, line 115)
     - 0.50
   * - ``group_hit_merge.hit_data``
     - 58
     - ``granted`` (group_hit_merge.sv, line 56)
     - 0.48
   * - ``baseline_tracker.baseline``, 2 strips
     - 2 x 19
     - ``!enable_held || !frozen`` (baseline_tracker.sv, lines 64 and 71)
     - 0.32
   * - ``ring_buffer.bist_rdata``
     - 32
     - ``bist_en`` (ring_buffer.sv, line 52)
     - 0.30
   * - ``ring_buffer.read_word``
     - 30
     - ``read_ok`` of the raw port, one cycle before (ring_buffer.sv, line 51)
     - 0.26
   * - ``group_raw_port.word_data`` and ``word_time``
     - 46
     - ``data_ok || word_ok``, ``accept || active`` (group_raw_port.sv,
       lines 92 to 151)
     - 0.39
   * - all 12 gated banks of a partition
     - 620
     -
     - 5.23, 20.9 for four

The strips' banks behind ``u_pulse_gate`` keep that gate, and the time
registers (``sample_time``, ``time_held``, ``newest_time``) change in every
cycle. ``sample`` feeds the rings in every cycle and stays ungated. The strips' configuration copies (``pedestal``,
``baseline_threshold``, ``freeze_limit``, ``holdoff``, ``baseline_shift``,
43 flops a strip, fex_strip.sv, lines 103 to 117) are under 16 flops each
but load the same value in every cycle. They get one gate a strip with
the enable ``cfg != copy``, which loads exactly what they load now, and
save 0.59 mW a partition, 2.4 mW in all.

Memories and datapaths
~~~~~~~~~~~~~~~~~~~~~~

Each ring buffer's memory has its write select tied to 1
(ring_buffer.sv), so it is written in every cycle, 33.4 pJ a write, and
draws 5.37 mW whether or not a strip runs. Release 2.0 keeps it so. A
select that followed the strips' enables would save about 4.8 mW a
partition over the whole workload run, but nothing while running and
nothing in standby, where the partitions are off. It would also change
what a raw request returns right after a strip is enabled, since ring
entries written before an idle would carry an old run's samples and flags
(design review, finding C17).

The template memories of the strips and the hit-buffer memories of the
top already select only when used (under 0.1 mW at the top). The
datapaths' operands are not isolated: the registers' data power and all
combinational logic, the repair's buffers and the isolation clamps
included, come to 8.8 mW in all, spread over every unit, so no single
isolation point saves 0.5 mW.

Clock tree
~~~~~~~~~~

Each new gate stands at the root of its bank's leaf clusters, and the tree
builder treats its output as a branch with the bank's flops as sinks. The
leaf buffers below a gate stop with it, and their share is in the savings
above (the leaf share of all banks is 1.69 mW in the partition and 6.6 mW
at the top). The trunk keeps running. It must reach 62 gates at the top
and 14 in each partition in place of their flops, so no saving is claimed for it. The leaf clusters
keep at most 8 sinks. The SRAM clock pins keep their 0.8 ns advance.

Standby
~~~~~~~

In standby the top alone draws 42.4 mW, of which 41.9 mW is clock. The
gates above remove 29.8 mW of it, since their enables are idle then. The
rest is the trunk, the banks that count in every cycle and the flops
outside the banks. The top also drives the time stamp and the other
partition inputs into the unpowered partitions, 0.27 mW, which is left as
it is, because the clamps define only the partitions' outputs.

Clock gates of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 gates every bank of the tables above whose always_ff block has
a load condition of its own. The gate's enable is that condition, or the
OR of every condition under which a register of the bank is assigned,
and the block keeps its ``if``, so every register holds release 1.2's
value in every cycle. A bank with an asynchronous reset also opens in
reset. ``test_mode`` is the test enable of every gate, so scan shifts
through every gated bank. No gate serves ``power_seq``, ``reset_sync``,
``sync_2ff``, the clamps or ``clk_hk``. Two enables are exact conditions
rather than load conditions. The strips' configuration copies load
``cfg`` in every cycle and are gated by ``cfg != copy``, and the counters
add zero in a cycle without their event and are gated by the events, the
clear and reset. The netlists are equal to the RTL by the equivalence
check, and release 1.2's RTL with ``REVISION`` at 0x0200 is equal to
release 2.0's synthesized top with its gates read as enables.

.. list-table:: Clock gates of the top (noatak_fex)
   :header-rows: 1

   * - gate
     - enable
     - flops
   * - ``u_raw_collect.u_word_fifo_gate``
     - ``word_push``
     - 480
   * - ``u_hit_merge.g_fifo[g].u_fifo_gate``, four
     - ``push[g]``
     - 4 x 116
   * - ``u_trigger_matcher.u_item_fifo_gate``
     - ``item_push``
     - 248
   * - ``u_trigger_matcher.u_snapshot_gate``
     - ``now[5:0] == 0``, reset
     - 208
   * - ``u_cfg_regs.bank[b].u_read_gate``, four
     - ``read_q``
     - 4 x 32
   * - ``u_trigger_matcher.u_trigger_fifo_gate``
     - ``accept``
     - 128
   * - ``u_hit_buffer.u_ahead_gate``
     - ``fetched_keep``
     - 128
   * - ``u_hit_buffer.u_epoch_gate``
     - ``epoch_push``
     - 80
   * - ``u_raw_collect.u_block_fifo_gate``
     - ``block_push``
     - 66
   * - ``u_raw_collect.u_trigger_gate``
     - ``trigger_take``
     - 24
   * - ``u_trigger_matcher.u_search_gate``
     - ``search_take``
     - 52
   * - ``u_cfg_regs.u_counter_gate``
     - the counters' events, the clear, reset
     - 128
   * - ``u_cfg_regs.u_misc_read_gate``
     - ``read_enable``
     - 32
   * - ``u_readout_framer.u_output_gate``
     - ``ro_ready || !ro_valid``
     - 33
   * - ``u_readout_framer.u_skid_gate``
     - ``load``
     - 33
   * - ``u_readout_framer.u_low_word_gate``
     - a record taken from the item queue
     - 30
   * - ``u_reg_port.u_access_gate``
     - the core side's capture of a request
     - 45
   * - ``u_reg_port.u_rdata_gate``
     - the core side's capture of read data
     - 32
   * - ``u_raw_request_gate``
     - ``|raw_req_valid``
     - 22
   * - 25 gates
     -
     - 2,361

``cfg_regs`` keeps its five gates of release 1.2 (``bank[b].u_bank_gate``,
four of 156 flops, and ``u_misc_gate``, 111 flops), so 30 gates serve
3,096 of the top's 5,175 flops.

.. list-table:: Clock gates of the partition (fex_group, each of four)
   :header-rows: 1

   * - gate
     - enable
     - flops
   * - ``u_hit_merge.g_queue[s].u_entry_gate``, two
     - ``push``
     - 2 x 112
   * - ``u_hit_merge.u_record_gate``
     - ``granted``, reset
     - 58
   * - ``u_raw_port.u_request_gate``
     - ``accept || active``, reset
     - 24
   * - ``strip[s].u_strip.u_splitter.u_wdata_gate``, two
     - ``write_go``, reset
     - 2 x 64
   * - ``strip[s].u_strip.u_baseline.u_baseline_gate``, two
     - ``!enable_held || !frozen``, reset
     - 2 x 19
   * - ``strip[s].u_strip.u_config_gate``, two
     - ``cfg != copy``, the strip's reset
     - 2 x 43
   * - 10 gates
     -
     - 558

Left on the free clock, because they load in every cycle and the plan's
enable is only the condition under which they are read, which would need a
sequential proof (design review, finding C16): the boundary registers
``hit_data_q`` and ``raw_word_data_q``, the reduction of ``hit_merge``,
the read ports and candidates of ``hit_buffer`` (``port_a_data`` is also
read by BIST), ``raw_collect.word_data`` and eight registers of
``trigger_matcher`` at the top, 1,120 flops in all, and in the partition
``tpl_data_q``, ``ring_buffer.bist_rdata`` and ``read_word`` and
``group_raw_port.word_data``, 156 flops. The ring memories keep their
write select tied to 1.

Power window
~~~~~~~~~~~~

The requirement bounds the static drop at 1.25 times the peak workload's
power. The peak workload is the running part of bench run ``workload``
(seed 1). It starts at the rise of ``CTRL.run`` and ends when the last
trigger's frame has left the readout link. In each level's workload run,
on release 1.2's netlists and on release 2.0's alike, ``run`` rises at
631,871.875 ns and the last frame leaves the link at 699,903.125 ns, a
window of 68.03 us (10,885 ``clk_core`` cycles). The testbench is held
fixed, so the sign-off configuration of both levels gives the window as
these times (``power.from_ns`` and ``power.to_ns``), and the sign-off's
power check and the IR checks that scale its figures stand at the running
power. ``make power-window-check`` reads each level's own netlist run of
the workload and fails when ``run`` is not set through the whole window,
when it rises before the window opens, or when a frame is still on the
link after the window closes.

The window holds the workload's running traffic: pulses on the enabled
channels, hit records merged and read out (the bench measures 347 records
per 1,000 cycles against the goal of 333), and 248 frames on the link,
the last of them draining in the final 5 us with no trigger. That every
trigger in the window reads its raw window from a ring buffer, and that the
records keep the sustained rate through the whole window rather than over
the run, is not shown by a count of the window itself.

The drop of the two levels adds. The top's grid carries the current of all
four partitions along the die, and it takes 1.2% of the 1.6% at the running
power, the partition 0.4% (section Power grid and IR drop). In release 1.2 at 1.25 times
the running power the project's IR check gave 1.466% on VSS, 1.136% on
VDD_SW and 0.487% on VDD_AON with both levels added, and the top's own VSS
drop was about 1.08% at the running power itself (design review, finding
C18).

Savings and what stays
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Estimated savings of release 2.0 (from power-1)
   :header-rows: 1

   * - item
     - workload, whole run (mW)
     - while running (mW)
     - standby (mW)
   * - clock gates of the top's banks
     - 28.4
     - 21.5
     - 29.8
   * - clock gates of the partitions' banks, four partitions
     - 20.9
     - 19.5
     - 0
   * - gates of the strips' configuration copies
     - 2.4
     - 2.4
     - 0
   * - total, against 124.27, 274.8 and 42.42
     - 51.7 (42%)
     - 43.4 (16%)
     - 29.8 (70%)

While running, most of the power is in the strips' pipelines behind
``u_pulse_gate``, which load in almost every running cycle, and in the
template and hit-buffer memories, which are read for each pulse and each
trigger. The plan does not reach these.

Release 2.0 keeps:

- the function at every port and software-visible register, cycle for
  cycle, and the testbench, which stays equal to release 1.2's;
- 160 MHz with 5% OCV and 0.19 ns of uncertainty (3%), hold at the fast
  corner, and the port budgets;
- static IR within 2% per rail at 1.25 times the power while running,
  the workload's peak (1.466% on VSS, 1.136% on VDD_SW and 0.487% on
  VDD_AON in release 1.2, power-1);
- the partition's 62% utilization, the outline of 5,476.4 x 1,197.56 um,
  the partition's 1,341.6 x 792 um and the channels between the
  partitions.

Every mask changes, so ``REVISION`` reads 0x00000200.

Targets of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 is judged at the running power, in the sign-off's power
window (section Power window), against release 1.2's layouts measured in
the same window (power-2, 277.65 mW for the block).

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 2.0 (signoff-22, power-5)
   * - block while running, the sign-off's power check with the window
     - at most 90% of release 1.2's, 249.9 mW
     - 244.41 mW (88.0%), 52.52 mW a partition, 34.33 mW in the top's own
       cells
   * - the top alone in standby, ``VDD_SW`` off, the project's standby run
     - at most 21.2 mW, half of release 1.2's 42.42 mW
     - 22.11 mW, missed
   * - static IR, the sign-off's check at the running power
     - 1.2% in the top's grid, 0.4% inside a partition
     - 1.026% (VSS), 0.267%
   * - static IR, the levels added at 1.25 times the running power
     - at most 2% on every rail
     - 1.360% (VSS)
   * - each plan item's saving
     - beside its estimate; one under half of it explained
     - power-3: every item at least 75% of its estimate

The whole-run power (85.65 mW against release 1.2's 122.42 mW, power-5)
carries no target.
