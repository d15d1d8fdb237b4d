Noatak-FEX integration notes
============================

``noatak_fex`` is a hard block for the readout ASIC's chip top. It takes
the samples of 8 SiPM channels from the ADC bank on its south edge and
sends hit frames and raw blocks to the serializer on its north edge. The
channel logic stands in four copies of the partition ``fex_group`` on the
switched supply VDD_SW, and everything else, every signal port included,
belongs to the always-on top on VDD_AON. The block isolates the partitions
itself, so the chip adds no isolation or level shifting. The chip adds
the load switch of VDD_SW, the clocks and resets, and metal fill.

The behaviour, the floorplan and its budgets are given in "Noatak-FEX
specification", and the ports, link words and registers in "Noatak-FEX
interface". Layout figures below come from route-13, which laid out both
levels. Its sign-off run is signoff-15, ``make signoff`` on commit 74094dc,
which rebuilt route-13's layout exactly, since the layout runs are
deterministic at a fixed thread count. flat-4 is flat timing across both
levels from the same run. A figure without a run is a setting of the layout
flow or of the constraints. The views handed over carry the final values
and take precedence over any figure here.

Release 2.0
-----------

Release 2.0 is a new layout of both levels from the mainline RTL, with
clock gates on the register banks that have a load condition of their own
("Noatak-FEX specification", section Power recovery plan). Its function
at every port and register is release 1.2's, cycle for cycle, and
``REVISION`` reads 0x00000200. Both levels keep release 1.2's outline and
the pins of its abstracts, place for place (``make lef-compare``), but for
one shape of the top's VSS pin, and the top keeps its TopMetal2 supply
taps. That shape is the VSS strap along the south edge, which the mainline
draws at y 14 to 20 um, 3 um north of release 1.2's 11 to 17 um, so that it
stands 5 um from the VDD_AON strap at 3 to 9 um (section Grid). ``make
lef-compare`` reports it as the one difference.

The chip must take again every view of the block: the GDS and all its
masks, the LEF (equal to release 1.2's in outline and in every pin but the
VSS strap above, with new antenna figures on the pins whose nets were
routed again), the Liberty
views, the netlists, DEF and SPEF, and the scan chains, whose order
follows the new placement. It can keep the floorplan place of the block,
its pin assignment, the taps and the power intent.

The sign-off's power and IR checks now read the running part of the
workload (631,871.875 to 699,903.125 ns of bench run ``workload``), since
the requirement bounds the drop at the peak workload's power. Release 1.2
was handed over with its figure over the whole run (122.4 mW), which stands
near the idle power. The figures below are the running power.

.. list-table:: Power of the block, typical corner, 1.2 V, 25 C (mW)
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0
   * - running, block (``noatak_fex`` with four partitions)
     - 277.65
     - 244.41
   * - running, each partition (VDD_SW)
     - 56.95
     - 52.52
   * - running, the top's own cells (VDD_AON)
     - 49.86
     - 34.33
   * - standby, the top alone with VDD_SW off
     - 42.42
     - 22.11
   * - whole workload run, block
     - 122.42
     - 85.65

.. list-table:: Current at each supply tap while running, release 2.0 (mA)
   :header-rows: 1

   * - supply
     - taps (x, um)
     - current a tap
     - in all
   * - VDD_AON
     - 684.5, 2,053.7, 3,422.8, 4,791.9
     - 5.7, 9.2, 8.5, 5.2
     - 28.6
   * - VDD_SW
     - 456.4, 1,368.5, 2,281.8, 3,194.6, 4,107.3, 5,020.0
     - 30.6, 25.1, 31.2, 31.5, 24.9, 45.8
     - 175.1 drawn
   * - VSS
     - the same six
     - 33.6, 33.4, 35.4, 34.8, 34.4, 32.1
     - 203.7

The currents a tap are read from the sign-off's IR current table of the
top (signoff-22, ``make ir-tap-currents``), as the current of the
wires that leave each tap's area. Some VDD_SW current runs through tap
areas along the straps, so its taps add up to more than the partitions
draw.

The static drop at the running power is 1.026% on VSS, 0.529% on VDD_SW
and 0.298% on VDD_AON at the top's level and 0.267% inside a partition
(sign-off, signoff-22), against 1.2% and 0.4%. With both levels added at
1.25 times the running power (``make ir-check``) it is VSS 1.360%, VDD_SW
1.080% and VDD_AON 0.371%, against 2%.

Release 1.2
-----------

Release 1.2 is a metal-only engineering change on release 1.1's routed
layouts. In the ``clk_core`` cycle in which software clears the counters
(``CTRL`` bit 1), each counter now takes that cycle's count, where release
1.1 lost it, and ``REVISION`` reads 0x00000102 ("Noatak-FEX interface",
section Registers). Every cell of release 1.1 keeps its master and place
at both levels, fillers included, and the outline, pins and pin order are
release 1.1's, as the sign-off command's frozen check confirms at each
level with the base layers kept. The partition does not change at all.

The chip must take again:

* the masks of Metal2, Metal3, Metal4 and Metal5 and of Via1 to Via4,
  which differ in the top's own wiring (``make mask-list``), and the block's
  GDS from which they come. Every other layer of the block, Metal1, the
  top metals and every base layer among them, is equal to release 1.1's,
  and the partition's GDS is equal in every layer,
* the top's netlists, DEF and SPEF, for its LVS, gate-level runs and
  timing. The partition's are release 1.1's,
* the top's Liberty views, written again from the new layout.

It can keep the floorplan place of the block, its pin assignment, the
taps of the supplies, the power intent, the partition's every view, and
the block's LEF, whose outline, pins and obstructions equal release 1.1's
(``make lef-compare``).

Seven registers of the counters now take the clear's count through their
own scan multiplexers: their SCE is scan enable OR the clear, and their
SCD carries the scan chain while scan enable is high and the counter's
increment otherwise (specification, section Release 1.2 layout). Shift
and capture are as before, and chain 24 of the top passes through seven
spare multiplexers, which a test program that reads the netlist sees.

.. list-table:: Figures of release 1.2 (release-1.2)
   :header-rows: 1

   * - figure
     - ``fex_group``
     - ``noatak_fex``
   * - setup, slow corner
     - +0.234 ns
     - +0.115 ns
   * - hold, fast corner
     - +0.083 ns
     - +0.091 ns
   * - flat timing, every mode (flat-7)
     - setup +0.183 ns (slow)
     - hold +0.141 ns (slow), +0.045 ns (fast)
   * - partition views against flat timing
     - 5 ps setup, 11 ps hold
     -
   * - block view against flat timing at its ports
     -
     - 5.0 ps setup, 3.4 ps hold
   * - power at the workload
     - 20.51 mW
     - 124.27 mW, the partitions included

The top's setup slack is 50 ps below release 1.1's on the same path, a
scan input into a scan data pin in the functional mode, one of whose nets
the router moved aside for the patch's wires (README, section Release
1.2).

Release 1.1
-----------

Release 1.1 is an engineering change on release 1.0's routed layouts. It
adds the read-only register ``REVISION`` at core address 0x00E, which
reads 0x00000101, so that software can tell the releases apart, and spare
cells at both levels for later fixes in metal (specification, sections
Spare cells and Revision ties). Every cell of release 1.0 keeps its place
at both levels, and the outline, pins and pin order are those of release
1.0, as the sign-off command's frozen check confirms at each level.

The chip must take again:

* the GDS of the block, whose partitions and top hold new cells and wires,
* the netlists, DEF and SPEF of both levels, for its LVS, gate-level runs
  and timing,
* the Liberty views of both levels, whose arcs moved by a few ps,
* the handed-over SDC, in which only the register that the port delays
  refer to (``-reference_pin``) differs from release 1.0's; the delays
  are the same.

It can keep the floorplan place of the block, its pin assignment, the taps
of the supplies and the power intent, which is unchanged. The block's and
the partition's LEF have release 1.0's outline, pins and obstructions
(``make lef-compare``). The partition's LEF is unchanged, and the block's
differs only in the antenna figures of seven input pins, whose nets were
routed again, so a chip that checks antennas across the block's edge must
take it again.

Software that reads ``ID`` to find the block should read ``REVISION``
after it to learn the release.

The other sections give release 1.0's figures (route-13, signoff-15),
which hold for release 1.1 except where the table below gives a new one.

.. list-table:: Figures of release 1.1 (release-1.1, commit eef2fd1)
   :header-rows: 1

   * - figure
     - ``fex_group``
     - ``noatak_fex``
   * - setup, slow corner
     - +0.234 ns
     - +0.165 ns
   * - hold, fast corner
     - +0.083 ns
     - +0.091 ns
   * - flat timing, every mode
     - setup +0.185 ns (slow)
     - hold +0.141 ns (slow), +0.046 ns (fast)
   * - partition views against flat timing
     - 5 ps setup, 11 ps hold
     -
   * - block view against flat timing at its ports
     -
     - 5.0 ps setup, 3.3 ps hold
   * - power at the workload
     - 20.51 mW
     - 124.27 mW, the partitions included
   * - partition utilization
     - 63.0%
     -
   * - spares (clusters, single spares), share of cell area
     - 28 and 30, 1.09%
     - 65 and 1, 1.71%

.. include:: handoff_views.rst

Outline
-------

The block is a rectangle with four partitions in a row along its south edge
and a strip of the top's own logic along its north edge. Its sizes are
derived by the floorplan stage from the synthesized netlists, the kit's
macro sizes and the layout settings, so they move with the netlist.

.. list-table::
   :header-rows: 1

   * - dimension
     - rule
     - route-13 (um)
   * - block width
     - west margin 40, four partitions, three channels of 20, east margin 10
     - 5,476.4
   * - block height
     - south margin 20, partition, strip
     - 1,197.56
   * - partition width
     - the partition's synthesized cell area, with every flop counted as
       its scan flop and 8% added for the clock tree and repair, at 62%
       utilization, plus its SRAMs and their halos, over the core height,
       widened in steps of ten sites until the free core suffices, plus
       margins of 10
     - 1,341.6
   * - partition height
     - the setting ``DIE_HEIGHT`` of the partition
     - 792
   * - strip height
     - the top's cell area with 18% added for repair at 30% utilization,
       plus the two hit-buffer SRAMs with their halos, over the block
       width, plus a 5 um halo above the partitions, in whole rows of
       3.78 um and never below 190
     - 385.56

The outline of route-13 is 6.558 mm2 at 4.57:1. The partition's core
extends from (10.08, 11.34) to (1,331.52, 778.68) um, and its three SRAMs
form a column that ends 30 um short of the core's east edge, which leaves
a routing channel there. Its utilization is 62.3% as the specification's
section Utilization defines it (section Own checks).

The partitions' lower left corners stand at y = 20 um and x = 40,
1,401.6, 2,763.2 and 4,124.8 um (``u_group0`` to ``u_group3``), and all
four are placed R0. The two hit-buffer SRAMs of the top stand against the
north edge, R0 with their pins facing south, 1,000 um apart and centred on
the channel between ``u_group1`` and ``u_group2``, so that the hub between
them has the strip's full height. In route-13 their lower left corners are
at (1,550.37, 1,057.51) um (``u_hit_buffer.u_high``) and (3,253.2,
1,057.51) um (``u_hit_buffer.u_low``).

The top routes signals on Metal2 to TopMetal1 and carries its supply straps
on TopMetal2. The partition routes on Metal2 to Metal5 and has its supply
pins on TopMetal1. The block therefore leaves no routing layer free for
chip wiring across it.

Pins
----

Signal pins are on Metal4 on the north and south edges and on Metal3 on the
west edge. The east edge has none. The positions below are the pin centres
of route-13, and the DEF view gives every pin shape.

.. list-table:: South edge
   :header-rows: 1

   * - ports
     - interface
     - x (um)
   * - ``adc_data[23:0]``
     - ADC samples of ``u_group0``
     - 71.82 to 572.46
   * - ``adc_data[47:24]``
     - ADC samples of ``u_group1``
     - 1,433.46 to 1,934.10
   * - ``adc_data[71:48]``
     - ADC samples of ``u_group2``
     - 2,795.10 to 3,295.74
   * - ``adc_data[95:72]``
     - ADC samples of ``u_group3``
     - 4,156.74 to 4,657.38
   * - ``clk_core``
     - sample clock
     - 2,753.10

Each group's 24 ADC pins stand straight below that partition's own
``adc_data`` pins, which lie 31.92 to 532.56 um from the partition's west
edge. Their port buffers stand in the 20 um south margin, and
``clk_core`` enters in the middle of the channel between ``u_group1`` and
``u_group2``.

.. list-table:: North edge
   :header-rows: 1

   * - ports
     - interface
     - x (um)
   * - ``trig_valid``, ``trig_time[15:0]``
     - trigger
     - 1,340.64 to 1,354.08
   * - ``ro_valid``, ``ro_ready``, ``ro_last``, ``ro_data[31:0]``
     - readout link
     - 4,137.00 to 4,165.56

The trigger pins stand within 200 um west of the west hit-buffer SRAM's
halo and the link pins within 200 um east of the east SRAM's halo, at the
two ends of the hub.

.. list-table:: West edge
   :header-rows: 1

   * - ports
     - interface
     - y (um)
   * - ``clk_hk``
     - housekeeping clock
     - 1,010.88
   * - ``rst_core_n``, ``rst_hk_n``
     - resets
     - 1,065.60 and 1,071.36
   * - ``reg_req``, ``reg_write``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``
     - register port
     - 837.12 to 1,054.08
   * - ``pwr_sw_en``
     - load switch enable
     - 1,066.56
   * - ``test_mode``, ``test_scan_en``, ``test_mbist``
     - test controls
     - 1,007.04, 1,002.24 and 949.44
   * - ``test_mbist_done``, ``test_mbist_fail``
     - BIST results
     - 896.64 and 890.88
   * - ``test_scan_in[23:0]``
     - group scan inputs
     - 791.04 to 813.12
   * - ``test_scan_in[24]``
     - top scan input
     - 1,188.48
   * - ``test_scan_in[28:25]``
     - top scan inputs
     - 1.92 to 4.80
   * - ``test_scan_out[23:0]``
     - group scan outputs
     - 814.08 to 836.16
   * - ``test_scan_out[28:24]``
     - top scan outputs
     - 1,055.04 to 1,058.88

Power
-----

Supplies
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - supply
     - voltage
     - feeds
     - taps on TopMetal2
   * - VDD_AON
     - 1.2 V
     - the top, every signal port
     - 4
   * - VDD_SW
     - 1.2 V, switched off chip
     - the four partitions
     - 6
   * - VSS
     - 0 V
     - both
     - 6

At the workload of bench run ``workload`` a partition draws 20.51 mW and
the block 124.26 mW in all (signoff-15). The partitions'
SRAM contents and every flop on VDD_SW are lost when the switch opens.

Grid
~~~~

Each partition has Metal1 rails, Metal5 straps over its SRAMs, whose supply
pins are on Metal4, and TopMetal1 straps of 2.2 um every 75.6 um, which
are its supply pins. The top has the same rails, SRAM straps and TopMetal1
straps in its own rows. Its TopMetal2 straps of 6 um every 40 um run along
the whole length. VDD_SW and VSS alternate over the partitions and join
the partitions' pins through vias, and VDD_AON and VSS alternate over the
strip. A wide VSS strap along the partitions' north edge overlaps both the
partitions' pins and the strip's rows by 6.5 um, so that both levels'
grounds meet there. The partitions' TopMetal1 pins end about 13 um below
their north edge and the strip's straps start above the halo, and without
this strap the strip's ground would reach the taps only through the
margins and the channels. The rows of the 20 um margin below the
partitions join TopMetal2 through two straps of their own along the whole
length, VDD_AON at y 3 to 9 um and VSS at 14 to 20 um. They stand 5 um
apart, the kit's space beside a TopMetal2 line wider than 5 um over a run
of more than 50 um (TM2.bR), which every other pair of straps exceeds.

Taps
~~~~

The chip must feed the block at taps on its TopMetal2 straps, each 6 um
across. VDD_SW and VSS taps stand at the middles of six equal parts of the
width, and VDD_AON taps at the middles of four. VDD_SW taps are on the
strap nearest the middle of the partitions, VSS taps on the wide ground
strap and VDD_AON taps on the strap nearest the middle of the strip.
``make ir-taps`` writes the positions from the top's layout into
``signoff/noatak_fex_power.toml``, the sources of sign-off's IR check and
of the project's own. The positions below are those of route-13.

.. list-table::
   :header-rows: 1

   * - rail
     - taps
     - x (um)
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

The block's IR drop is computed with the taps as ideal sources, so the
chip's own drop up to the taps is outside the block's budget.

IR drop
~~~~~~~

The specification allows 2% of 1.2 V per rail at 1.25 times the peak
workload's power, the power while running, with the drops of both levels
added. Sign-off's IR check holds the top's grid to 1.2% and the partition
to 0.4% at that power, in the window of the running workload (section
Release 2.0 above gives the figures).

``make ir-check`` computes the sum. For each level the router builds the
supply networks of the final layout, with every instance's power from that
level's sign-off power run (``power/instances.tsv``) times 1.25, and each
copy of the partition draws the total of the partition's run. The top is
fed at its taps and the partition over its TopMetal1 pins. The networks
are written out and solved again by ``scripts/check_ir.py``, whose worst
drop must agree with the router's within 5%. At each point of a partition
the partition's drop is added to the top's drop at the nearest node of the
same rail, for every copy, and the worst of these sums and of the top's own
drop outside the partitions must not exceed 2% on any rail. Every output
line begins with PASS or FAIL, and a file that cannot be read, a macro
without power or a network that draws no current fails the check.
``make ir-check-bad`` must see it fail with the top fed from the first
VDD_SW and VSS taps alone.

.. list-table:: ``make ir-check`` on route-13 (signoff-15)
   :header-rows: 1

   * - rail
     - top (mV)
     - partition (mV)
     - sum
     - worst point
   * - VDD_AON
     - 4.917
     - 0
     - 0.410%
     - (2,996.88, 1,062.69) um in the strip
   * - VDD_SW
     - 4.293
     - 1.709
     - 0.500%
     - ``u_group3`` at (4,143.47, 775.51) um
   * - VSS
     - 5.763
     - 1.007
     - 0.564%
     - ``u_group2`` at (3,653.10, 189.81) um

Power intent
~~~~~~~~~~~~

The power intent is ``upf/noatak_fex.upf``. PD_AON is the top on VDD_AON
and PD_SW the four ``fex_group`` instances on VDD_SW, both at 1.2 V with the
shared VSS. PD_SW holds no switch cell, because the switch is off chip, and
its ON state is stated as ``pwr_sw_en`` high. The isolation strategy covers
every output of PD_SW with a clamp value of 0, in the parent and supplied
from VDD_AON. It describes the AND gates of ``iso_clamp`` that already
stand above each group in the RTL, enabled by ``clamp_n`` of
``power_seq`` (active low), so no isolation cell is to be inserted. No
state is retained.

``make upf-check`` reads the intent with the router's ``read_upf`` on the
placed top and compares it with the layout and the RTL: the two domains,
the instances of PD_SW against every ``fex_group`` instance, the supply
nets against the layout's, the absence of a switch, and the isolation
signal against the enable of every ``iso_clamp``, whose outputs must all
be ANDed with it. Every output port of ``fex_group`` must reach the top
through an ``iso_clamp`` input. The names inside the RTL
(``u_power_seq/clamp_n``) are not in the flat netlist, so they are checked
against the RTL text only. The intent is not simulated, and no tool here
inserts or verifies cells from it. ``make upf-check-bad`` must see the
check refuse a copy that leaves ``u_group3`` out of PD_SW.

Power sequence
--------------

The chip must provide the load switch of VDD_SW, closed while
``pwr_sw_en`` is high. ``pwr_sw_en`` is an output of the top, driven from
a flop on VDD_AON and switching between VSS and VDD_AON. VDD_SW must be
within its operating range ``PWR_RAMP`` cycles of ``clk_hk`` after
``pwr_sw_en`` rises. ``PWR_RAMP`` resets to 200 cycles (10 us at 20 MHz)
and can be set up to 65,535.

``pwr_sw_en`` and every other output are undefined after VDD_AON rises
until both resets are asserted, so the chip's power-on reset must assert
``rst_core_n`` and ``rst_hk_n`` together from the start, or the switch
must ignore ``pwr_sw_en`` until then. Both resets assert
asynchronously. Once both are low, the sequencer is in OFF with
``pwr_sw_en`` low, the clamps engaged and the group reset asserted, and it
stays there after the release until software asks for power.

Software powers the partitions up and down through ``PWR_CTRL``, which
runs on ``clk_hk`` and therefore works while ``clk_core`` is stopped or in
reset.

#. Write 1 to ``PWR_CTRL``.
#. Poll ``PWR_STATUS`` until the state is 4 (ON), and ``STATUS`` until bit
   0 (groups up) is set.
#. Load every template through ``TPL_ADDR``, ``TPL_DATA_LOW`` and
   ``TPL_DATA_HIGH``, then set ``TPL_VALID`` and the channel enables.
#. Set ``CTRL`` bit 0 (run).

To power down, write 0 to ``PWR_CTRL``. The templates are lost with VDD_SW
and must be loaded again after the next power-up. The sequencer takes
these steps, each from a flop of its own, so that no decode glitch reaches
the switch, the clamps or the resets.

.. list-table:: Power-up, in ``clk_hk`` cycles from the edge that raises ``pwr_sw_en``
   :header-rows: 1

   * - step
     - cycle
   * - ``pwr_sw_en`` rises, one cycle after the edge that took the write
     - 0
   * - group reset request falls, and the groups leave reset two
       ``clk_core`` edges later
     - ``PWR_RAMP``
   * - clamps release
     - ``PWR_RAMP`` + 4
   * - up flag rises, seen in ``clk_core`` two to three cycles later, and
       the channel enables follow one ``clk_core`` cycle after that
     - ``PWR_RAMP`` + 8

.. list-table:: Power-down, in ``clk_hk`` cycles from the fall of the up flag
   :header-rows: 1

   * - step
     - cycle
   * - up flag falls, on the second edge after the edge that took the
       write and one edge after ``reg_ack`` rises
     - 0
   * - clamps engage, and every group output reads 0 at the top
     - 4
   * - group reset asserted
     - 5
   * - ``pwr_sw_en`` falls
     - 6

VDD_SW must therefore stay within its range until ``pwr_sw_en`` has
fallen, and may then fall at any rate. ``clk_core`` sees the up flag fall
within three of its cycles, at least 181 ns before the clamps engage, and
from then on the hub drops the groups' records as lost hits and closes
their raw blocks as cut, so no clamped value reaches a frame. These margins
hold while the ``clk_hk`` period is longer than three ``clk_core``
periods. A request that changes during a step is taken when the sequencer
reaches ON or OFF.

Only both resets together return the sequencer to OFF. Either reset alone
leaves the power state as it is. ``test_mode`` holds ``pwr_sw_en`` high,
so it must never be set while VDD_SW is meant to be off.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source and entry
     - serves
   * - ``clk_core``
     - 6.25 ns (160 MHz), 40 ns in scan shift
     - the ADC bank, south edge in the channel between ``u_group1`` and
       ``u_group2``
     - everything but the register port's pin side and the sequencer
   * - ``clk_hk``
     - 50 ns (20 MHz), 40 ns in scan shift
     - asynchronous to ``clk_core``, west edge
     - ``reg_port`` and ``power_seq`` at the west end of the strip

``clk_core`` rises up its channel to the root of the top's tree in the
strip and reaches each partition at the clock pin in the middle of the
partition's north edge (670.74 um from its west side in route-13). The
top's tree balances the partitions' clock pins, with the insertion delay of
the partition's own tree, against the top's flops. Both clocks must run
whenever a register is accessed, because a request to a ``clk_core``
register is not acknowledged while ``clk_core`` is stopped or in reset.

Every port delay counts from the mean arrival of its clock at the block's
registers. The chip must add the insertion delays below when it aligns
the ADC data, the trigger, the link and the register port with their
clocks. The constraints take 3% of the period for setup uncertainty
(0.19 ns on ``clk_core``) and 50 ps for hold, and the chip's clock jitter
must fit within them.

.. list-table:: Mean clock arrival at the top's registers, ``func`` mode (signoff-15)
   :header-rows: 1

   * - clock
     - slow (1.08 V, 125 C)
     - typical (1.2 V, 25 C)
     - fast (1.32 V, -40 C)
   * - ``clk_core``
     - 2.57 ns
     - 1.66 ns
     - 1.16 ns
   * - ``clk_hk``
     - 0.35 ns
     - 0.23 ns
     - 0.15 ns

At the slow corner the arrival of ``clk_core`` at the flops spans 0.34 ns
at the top and 0.22 ns inside the partition (signoff-15). Each SRAM's clock
pins are reached 0.8 ns ahead of the flops at the slow corner, which the
specification's section Clocks explains.

Resets
------

Each reset asserts asynchronously and is released through a ``reset_sync``,
so its domain leaves reset on the second edge of its own clock after the
port rises. Both clocks must run during a reset.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - minimum length
   * - ``rst_core_n`` alone
     - configuration, counters, BIST results, the hub and the groups
     - the power state and the register port's pin side
     - 100 ns
   * - ``rst_hk_n`` alone
     - the register port and the pin side of its handshake
     - the power state and everything on ``clk_core``
     - 50 ns
   * - both together
     - all of the above, and the sequencer to OFF
     -
     - both low together for 100 ns

The group reset of each partition asserts with ``rst_core_n`` or the
sequencer's request and is released two ``clk_core`` edges after both
have gone. The strips inside release two cycles after their partition.
The reasons for the minimum lengths are given in the specification's
section Resets.

Port budgets
------------

Every input is driven by the equivalent of ``sg13g2_buf_4`` and every
output loads 20 fF. The delays outside are the chip's share of the period,
counted from the mean clock arrival at the block's registers. Minimum
delays are 0 ns, so the block meets hold when an input changes at that
arrival or later, and an output may change from that arrival on.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay outside the block (ns)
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
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - ``clk_hk``
     - input and output 22
     - 26.5
   * - ``test_scan_in``, ``test_scan_out`` in shift
     - the chain's clock at 40 ns
     - input and output 16
     - 22.8
   * - ``test_scan_in``, ``test_scan_out`` outside shift
     - the chain's clock
     - input and output 10% of the period
     -
   * - ``test_mbist_done``, ``test_mbist_fail``
     - ``clk_core``
     - output 40% of the period (2.5)
     - 3.56

Chains 0 to 27 shift on ``clk_core`` and chain 28 on ``clk_hk``. The
resets, ``test_mode``, ``test_mbist`` and ``pwr_sw_en`` are bounded to
6.25 ns without clock latency and have no hold check. The resets and
``test_mbist`` are synchronized inside the block, and ``test_mode`` must be
static in each mode. ``test_scan_en`` may switch only while the clocks run
at the shift period, and the layout bounds it to 40 ns.

Partition inputs
~~~~~~~~~~~~~~~~

Every net of the top that drives a partition input must reach the pin with
a transition of at most 0.4 ns, the slew across which the partition's
timing views are characterized. The bound covers every input pin of the
partition except ``clk_core`` and ``test_mode``, which is constant in every
mode. The top's constraints give the reason it is not in the SDC: "An SDC
cannot name a partition's pins, so their 0.4 ns slew limit stands in the
partitions' timing views, where repair and sign-off's electrical check
both read it." Each input pin of the views therefore carries
``max_transition`` 0.4, and the top's repair meets it on the template,
configuration and BIST broadcasts, which run up to 4 mm along the strip,
with repeaters at most 400 um apart. A chip flow that times or repairs the
block's netlist with the partitions by their views must keep this bound,
because the views' delays are not valid beyond it and the top's timing
would then read optimistic against flat timing of both levels.

Scan test
---------

The block has 29 muxed-scan chains, each in one clock domain and at most
1,300 flops long. Chain i runs from ``test_scan_in[i]`` to
``test_scan_out[i]``. Chains 6g to 6g + 5 pass through ``u_group`` g and
its clamps, which are transparent in ``test_mode``.

.. list-table:: Chain lengths (route-13)
   :header-rows: 1

   * - chains
     - clock
     - flops in each
   * - 0 to 23, six in each partition
     - ``clk_core``
     - 600
   * - 24 to 26
     - ``clk_core``
     - 1,246
   * - 27
     - ``clk_core``
     - 1,244
   * - 28
     - ``clk_hk``
     - 127

The test runs as follows.

#. Raise ``test_mode`` and hold it for the whole test. It closes the load
   switch through ``pwr_sw_en``, so wait for VDD_SW to settle before the
   first shift. It also opens every clock gate, makes the clamps
   transparent and passes the resets straight to the flops.
#. Hold ``rst_core_n`` and ``rst_hk_n`` high and ``test_mbist`` low.
#. Shift with ``test_scan_en`` high and both clocks at 40 ns, in step, for
   the length of the longest chain (1,246 cycles, 49.8 us).
#. Capture with ``test_scan_en`` low, with clock pulses at the shift
   period.
#. Shift the response out while the next pattern shifts in.
#. After the last pattern assert both resets together, since every flop
   then holds scan data, lower ``test_mode`` and release the resets. The
   sequencer is then in OFF with the switch open.

No test patterns come with the block. The chains have been checked by
tracing them in the final netlists and by shifting all ones, all zeros and
alternating bits through all 29 at once (sections Scan chains and Scan
shift simulation).

Memory BIST
-----------

BIST runs March C- on all 14 SRAMs: the 8 template memories, the 4 ring
buffers and the 2 hit-buffer memories, both ports of each two-port memory.
It runs at the functional clock rates with ``test_mode`` low.

#. Power the partitions up (section Power sequence). Pass flags are active
   high, so a partition that is off reads failing through its clamps.
#. Raise ``test_mbist`` and hold it. A synchronizer in the block turns it
   into BIST mode, which selects the BIST ports of every SRAM and starts the
   controller. Triggers and the readout may go on. A frame whose search
   meets BIST mode is flagged incomplete, and a raw block read then is cut.
#. Wait for ``test_mbist_done``. It rises at the 5,784th ``clk_core`` edge
   (36.2 us), counting the edge that first samples ``test_mbist`` high, and
   ``test_mbist_fail`` is then low when every memory passed.
#. Read ``BIST_PASS`` for the flag of each memory (0x3FFF when all pass).
   The register port works normally in BIST mode.
#. Lower ``test_mbist`` after ``test_mbist_done``. The hit buffer empties,
   ``TPL_VALID`` has been held at 0 and the templates hold March data, so
   load the templates again before setting ``TPL_VALID`` and ``CTRL`` run.

The results stay until the next entry or ``rst_core_n``. Lowering
``test_mbist`` before the end stops the run, and ``test_mbist_done`` then
stays low. ``test_mbist`` may rise again after it was low for one
``clk_core`` cycle, and the new run reports only on itself. ``rst_core_n``
during BIST mode restarts the run after the release. In the final netlists
of route-13 ``test_mbist_done`` rose at the 5,784th edge (section Netlist
simulations).

Left to the chip
----------------

The chip must add what the block leaves out:

* the load switch of VDD_SW and the taps of all three rails (section
  Power),
* ``clk_core`` from the ADC bank and ``clk_hk``, both running whenever the
  block is reset or accessed,
* a power-on reset that asserts both resets together (section Power
  sequence),
* ``test_mode``, ``test_scan_en`` and ``test_mbist`` held low in
  operation,
* metal density fill.

The block adds no filler shapes on any layer. Its GDS in route-13 holds no
shape on a filler layer, and sign-off's rule set for a block leaves out the
density rules. The chip's fill over and around the block must meet the
density rules of "IHP SG13G2 Open Source Layout Rules" (Rev. 0.4):

.. list-table::
   :header-rows: 1

   * - section
     - rules
   * - 5.6 Activ:filler
     - AFil.g, AFil.g1 (global), AFil.g2, AFil.g3 (any 800 x 800 um2)
   * - 5.9 GatPoly:filler
     - GFil.g (global)
   * - 5.16 Metal1
     - M1.j, M1.k (global)
   * - 5.17 Metal(n=2-5)
     - Mn.j, Mn.k (global)
   * - 5.18 Metal(n=1-5):filler
     - MFil.h, MFil.k (any 800 x 800 um2)
   * - 5.22 TopMetal1 and 5.23 TopMetal1:filler
     - TM1.c, TM1.d (global)
   * - 5.25 TopMetal2 and 5.26 TopMetal2:filler
     - TM2.c, TM2.d (global)

The block's drawn shapes, merged for each layer over the extent of
route-13's GDS, cover the shares below. Activ and every metal from Metal1
to TopMetal1 lie below the global minimum of their rule and need fill.

.. list-table:: Coverage of route-13's GDS
   :header-rows: 1

   * - layer
     - coverage
     - global minimum
   * - Activ
     - 32.2%
     - 35% (AFil.g)
   * - GatPoly
     - 20.2%
     - 15% (GFil.g)
   * - Metal1
     - 26.6%
     - 35% (M1.j)
   * - Metal2
     - 12.5%
     - 35% (Mn.j)
   * - Metal3
     - 18.5%
     - 35% (Mn.j)
   * - Metal4
     - 14.1%
     - 35% (Mn.j)
   * - Metal5
     - 15.8%
     - 35% (Mn.j)
   * - TopMetal1
     - 6.3%
     - 25% (TM1.c)
   * - TopMetal2
     - 31.3%
     - 25% (TM2.c)

The parasitics of the views have no fill in them, so the block's timing
has not been checked with fill. The slack of every path is positive at both
levels (signoff-15), and the smallest setup slack is 0.191 ns at the top,
which fill beside the top's long broadcast wires can consume.

Known limits
------------

The items left open are the rows of ``signoff/pending`` and the README's
section Closed and open. Global routing ends with overflow at both levels
(signoff-24): in the partition 324 tracks remain, 207 on Metal5 and 103
on Metal3, tightest at the west mouth of the gap between strip 1's memory
and the ring memory; at the top 29 remain, 22 on Metal5, tightest under
the east end of the west hit-buffer memory. The detailed router finishes both levels with no
violation, and the sign-off's DRC is clean at both.

The top's abstract differs from release 1.2's in one shape of the VSS pin,
the strap along the south edge, which stands at y 14 to 20 um in place of
11 to 17 um (section Grid). ``make lef-compare`` fails on that shape alone.

The kit's deck, as installed, reports no place of its wide-line spacing
rules (TM2.bR, and M1.e, M1.f, Mn.e and Mn.f of Metal1 to Metal5) where
both lines are wide. ``make check-wide-space`` holds the top's TopMetal2
to TM2.bR. The Metal1 to Metal5 rules were probed once on signoff-24's
layouts of both levels and met, and no check holds a later layout to them.

The following are not checked, for the reasons given.

* The capture cycle of scan test is timed by no constraint mode, because
  the shift mode holds ``test_scan_en`` high. Capture at the shift period
  is assumed.
* The power intent is read and compared with the layout but not simulated,
  and no isolation cell is inserted from it, since the clamps stand in the
  RTL.
* Timing with metal fill is not checked, since the block adds no fill
  (section Left to the chip).

Checks behind the hand-over
---------------------------

Sign-off does not measure the floorplan and scan targets, the two levels
together or the power sequence on the netlists, so the project checks them
itself. Every check prints one line per item that begins with PASS or FAIL
and gives its figure, and exits with a non-zero status when an item fails
or when a file, section or object that it needs cannot be read. Each has a
bad copy of its input that it must refuse with the expected line.

Own checks
~~~~~~~~~~

``make checks`` runs the checks below on the final layout of both levels.
``CHECK_STAGE`` selects another stage (``placed``, for instance) and
``CHECK_LAYOUT_DIR`` another layout build, and each bound is a make
variable. ``make checks-bad`` gives every check a spoiled copy of its input
and passes only when the check fails on it with the expected line.

.. list-table::
   :header-rows: 1

   * - target
     - level and input
     - rule
     - make variable
   * - ``check-utilization``
     - ``fex_group`` DEF
     - 62% within 1 point
     - ``PARTITION_UTILIZATION``, ``PARTITION_UTILIZATION_TOLERANCE``
   * - ``check-channels``
     - ``noatak_fex`` DEF
     - every channel at most 40 um
     - ``CHANNEL_LIMIT``
   * - ``check-strip``
     - ``noatak_fex`` DEF
     - every 500 um window of the strip at most 65%
     - ``STRIP_WINDOW``, ``STRIP_STEP``, ``STRIP_LIMIT``
   * - ``check-scan``
     - netlists of both levels
     - 6 and 29 chains, each at most 1,300 flops, fanout of the scan
       enable tree at most 8
     - ``SCAN_LENGTH_LIMIT``, ``SCAN_FANOUT_LIMIT``
   * - ``scan-sim-group``, ``scan-sim-top``
     - netlists of both levels
     - every pattern leaves each chain after exactly its length
     -

.. list-table:: Results on route-13 (signoff-15)
   :header-rows: 1

   * - target
     - figure
     - result
   * - ``check-utilization``
     - 62.3% (492,624 um2 of standard cells in 791,074 um2)
     - PASS
   * - ``check-channels``
     - 20 um between the partitions and to the south edge, 40 um to the
       west core edge, 9.92 um to the east
     - PASS
   * - ``check-strip``
     - at most 58.0%, in the window from 2,100 to 2,600 um
     - PASS
   * - ``check-scan``
     - chains as in section Scan test, scan enable trees of 761 and 1,112
       buffers with a largest fanout of 8
     - PASS
   * - ``scan-sim-group``, ``scan-sim-top``
     - 6 and 29 chains out after exactly their lengths
     - PASS

Partition utilization
^^^^^^^^^^^^^^^^^^^^^

Utilization is counted as the specification's section Utilization defines
it. The standard-cell area leaves out fill and decap cells, and the core is
the extent of the rows less the three SRAMs grown by the partition's macro
halo. The check also requires exactly three SRAMs. A placed layout reads
below the target, because the clock tree and the repairs after placement
still add cells.

Channels
^^^^^^^^

The four ``fex_group`` instances must stand in one row. The gap between
each pair of neighbours, the gaps from the outer instances to the west and
east core edges, and the gap from each instance to the south core edge must
not exceed 40 um. The north side of the row faces the strip and is not a
channel.

Strip windows
^^^^^^^^^^^^^

The strip is the core above the top edge of the partitions. Windows of
500 um are stepped by 100 um along it, and the last window ends at the
east core edge. In each window the standard-cell area, clipped to the
window, is divided by the window's area less the hit-buffer SRAMs grown by
the top's macro halo. The placed-design check in continuous integration
takes its utilization and strip figures from the same code.

Scan chains
^^^^^^^^^^^

Chains are traced in the netlist, not taken from the layout flow's report.
Each chain starts at ``test_scan_in[i]`` and follows scan data from each
flop's ``Q`` to the next flop's ``SCD`` through buffers and inverters until
it reaches ``test_scan_out[i]``. At the top a group chain is followed
through its ``fex_group`` instance, with the flops that the partition
netlist gives for that chain, and through the isolation clamp, which is
the only gate that a chain may pass. The rules are as follows.

* The partition has 6 chains and the top 29, in the order of the
  specification's section Scan, and each chain ends at the output port of
  its own index.
* Each chain holds at most 1,300 flops, and every flop on it is clocked
  from the chain's planned clock port, traced back through buffers,
  inverters and clock gates.
* No chain ends on a synchronizer's first stage, which is the flop named
  ``stage1`` in ``sync_2ff`` and ``reset_sync``. The check fails when it
  finds no such flop at a level, since the rule could not then be applied.
* Every scan flop is on a chain, and no flop without scan remains.
* ``test_scan_en`` reaches the ``SCE`` pin of every scan flop through
  buffers only, and no net of that tree drives more than 8 loads, which is
  the library's fanout limit.

The check writes the traced length and polarity of every chain for the
shift simulation.

Scan shift simulation
^^^^^^^^^^^^^^^^^^^^^

The testbench ``tb/scan/scan_tb.sv`` runs a netlist in the four-state
simulator with the kit's cell and SRAM models and no timing. The partition
run loads the partition netlist. The top run loads the top netlist with the
partition netlist for its four instances, so that all 29 chains shift at
once. ``test_mode`` and ``test_scan_en`` are held at 1, both clocks run
together at 40 ns, the resets are released and every other input is low.
The flops start unknown.

Each chain receives all ones, then all zeros, then alternating bits, each
for its length plus 16 cycles, and then ones until the last alternating bit
has left. Just before each rising edge, from the cycle that equals the
chain's length on, the output must equal the input bit applied that many
cycles earlier. An unknown output, or a chain one flop shorter or longer,
therefore fails. The run prints one line for each chain and ends with
``SCAN PASS`` or ``SCAN FAIL``.

After the shift the top run lowers ``test_mode`` and ``test_scan_en``,
pulses both resets and reads ``REVISION`` through the register port. The
value must equal the one in ``tests/release/revision.hex``, the file that
each release sets and every bench reads (``+revision_file`` names
another). A missing file or a line that is not 8 hex digits fails the run.
``scan-revision-file-bad`` runs the top with a copy of the file whose
lowest bit is flipped and must fail on ``REVISION``. The partition has no
``REVISION``.

Bad copies
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - target
     - spoiled copy
     - expected line
   * - ``check-utilization-bad``
     - partition DEF without every second standard cell
     - ``FAIL  fex_group: utilization`` below 40%
   * - ``check-channels-bad``
     - top DEF with ``u_group3`` moved 25 um east
     - ``FAIL  channel u_group2 to u_group3:`` 25 um wider than placed
   * - ``check-strip-bad``
     - top DEF with 12,000 cells from east of x = 1,000 um moved into the
       west end of the strip
     - ``FAIL  window 0 to 500 um``
   * - ``check-scan-bad``
     - partition netlist with chains 0 to 2 spliced into chain 0
     - ``FAIL  chain 0:`` with more than 1,300 flops
   * - ``check-scan-bad``
     - partition netlist with a reset synchronizer's first stage moved to
       the end of its chain
     - ``FAIL  chain`` ending ``on the synchronizer stage``
   * - ``scan-sim-bad``
     - partition chain lengths one flop longer than traced
     - ``FAIL  chain 0:`` with one flop more expected than traced

Layout gate
~~~~~~~~~~~

Continuous integration holds the final layout of each level to the rules
below. The gate reads ``final.odb`` of the level in sessions of the router
on two threads. One session reads the constraints that the layout flow
uses (``constraints/LEVEL.sdc``) and measures every item. One more session
for each sign-off mode (``func``, ``shift`` and ``bist``, and ``standby``
at the top) reads that mode's constraints for the two constraint items.
Every session counts port budgets from the mean clock arrival at the
registers, as the flow does once the clock tree stands. Each item prints
one line that begins with PASS, FAIL or OPEN and gives its figure, and the
gate exits with a non-zero status when any line is FAIL. An item that was
not measured, because the layout is missing or a session stopped, fails.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - ``macros``
     - every SRAM and partition instance lies inside the core with all four
       edges on the 0.005 um manufacturing grid, is fixed, overlaps no
       other, and stands in R0 or MX (SRAM) or R0 (partition)
   * - ``supply``
     - every power pin is on VDD_SW in the partition and on VDD_AON at the
       top, except those of the partition instances, which are on VDD_SW,
       and every ground pin is on VSS
   * - ``unrouted``
     - every net other than a supply net with two or more pins has a wire
   * - ``drc``
     - the router's own design-rule check of the layout leaves no marker
   * - ``unmatched``
     - no object query in the constraints of any mode finds nothing
   * - ``unconstrained``
     - no endpoint in any mode is left without a timing check
   * - ``setup``, ``hold``
     - worst slack at least 0 at the slow and at the fast corner, with the
       layout's constraints and parasitics extracted from the layout

Queries are counted while the constraints are read, so a query with
``-quiet`` is never counted and constraints should not use one. The timer
lists an endpoint whose hold check is cut, such as a scan enable pin, even
when a ``set_max_delay`` bounds it for setup. Such an endpoint is counted
as bounded, not as unconstrained. An input that loads nothing
(``raw_req_ring`` with one ring buffer in the partition) has no path to
time and is named without being counted.

A failing item is reported OPEN when the open-items list
``signoff/pending`` has a row ``flow_check:LEVEL`` for the whole level or
``flow_check:LEVEL:ITEM`` for the item. A row over an item that passes
fails, and so does a level row when no item of the level fails, so that a
row is removed once its item is met.

``make flow-check`` runs both levels, and ``make flow-check-fex_group`` and
``make flow-check-noatak_fex`` run one. ``FLOW_CHECK_STAGE`` selects
another stage (``placed``, for instance), ``FLOW_CHECK_LAYOUT_DIR`` another
layout build and ``FLOW_CHECK_PENDING`` another open-items list. The
figures, the session logs, the DRC report and the worst paths of each
corner are written to ``build/flowcheck/LEVEL``.

.. list-table:: Results on route-13 (signoff-15), every item PASS
   :header-rows: 1

   * - item
     - ``fex_group``
     - ``noatak_fex``
   * - ``macros``
     - 3 SRAMs
     - 2 SRAMs and 4 partitions
   * - ``supply``
     - 111,993 pins
     - 287,888 pins
   * - ``unrouted``
     - 0 of 32,766 nets
     - 0 of 35,488 nets
   * - ``drc``
     - 0 markers
     - 0 markers
   * - ``unmatched``
     - 0 in 4 sessions
     - 0 in 5 sessions
   * - ``unconstrained``
     - 0, with 3,602 scan enable pins bounded for setup alone in the
       layout's constraints and in ``bist``
     - 0, with 5,118 endpoints bounded for setup alone in the layout's
       constraints and 9 in ``shift``
   * - ``setup``
     - +0.398 ns slow, +1.578 ns fast
     - +0.507 ns slow, +2.305 ns fast
   * - ``hold``
     - +0.193 ns slow, +0.104 ns fast
     - +0.134 ns slow, +0.118 ns fast

These are the flow's readings. Sign-off reads wire capacitance 1.12 times
higher at the slow corner and found +0.235 ns in the partition and
+0.191 ns at the top (signoff-15).

Bad copies
^^^^^^^^^^

``make flow-check-bad`` spoils copies of the partition's final layout, and
of the top's placed layout for the partition's orientation, in
``build/flowcheck/bad``. It runs only the item concerned on each and passes
only when that item fails with the expected line. No open-items list is
read except in the last two cases.

.. list-table::
   :header-rows: 1

   * - spoiled copy
     - expected line
   * - an SRAM moved 0.002 um west
     - ``FAIL  fex_group macros:`` off the 0.005 um grid
   * - an SRAM moved 10 um up onto another
     - ``FAIL  fex_group macros:`` overlaps
   * - an SRAM moved to the west edge of the die
     - ``FAIL  fex_group macros:`` outside the core
   * - an SRAM placed instead of fixed
     - ``FAIL  fex_group macros:`` placed, not fixed
   * - an SRAM turned to R180
     - ``FAIL  fex_group macros:`` in R180, not R0 or MX
   * - ``u_group1`` of the placed top turned to MX
     - ``FAIL  noatak_fex macros:`` in MX, not R0
   * - the SRAMs' ``VDDARRAY!`` pins taken off VDD_SW
     - ``FAIL  fex_group supply: 3 of`` with the pins on no net
   * - the SRAMs' ``VDD!`` pins moved to VSS
     - ``FAIL  fex_group supply: 3 of`` with the pins on VSS
   * - the wires of one net dropped
     - ``FAIL  fex_group unrouted: 1 of``
   * - a Metal2 wire across the middle of the partition added to one net
     - ``FAIL  fex_group drc:`` with markers
   * - constraints with a false path from a missing port
     - ``FAIL  fex_group unmatched: 1 query``
   * - constraints without output delays
     - ``FAIL  fex_group unconstrained:``
   * - constraints with the ADC inputs at 9 ns late and -3 ns early
     - ``FAIL  fex_group setup:`` and ``FAIL  fex_group hold:`` at the slow
       corner
   * - the layout as built, with a row over its passing ``supply`` item
     - ``FAIL  fex_group supply:`` asking to remove the row
   * - the unpowered copy above, with a row for the level
     - ``OPEN  fex_group supply:``, and the gate passes

Flat timing
~~~~~~~~~~~

Each level signs off alone, and the top is timed with the partitions by
their Liberty views. ``make flat-timing`` therefore times both levels
together from each level's sign-off netlist and parasitics, in ``func``,
``standby``, ``shift`` and ``bist`` at the slow and the fast corner, and
every slack must be at least 0. ``make flat-boundary`` compares, at every
pin of every partition, what the partition's view decides there (the
arrival at an output and the required time at an input) with flat timing,
in every mode at both corners, and fails when the view is more than 20 ps
optimistic. ``rst_n`` and ``bist_en`` in ``shift`` are bounded without
clock latency, which a view's arcs cannot follow, so they are judged by
their flat slack alone. ``make flat-boundary-bad`` must see it refuse a
view with one input 0.5 ns optimistic, a pin missing from flat timing and a
negative flat slack at a pin judged by flat timing alone.

The port budgets count from the mean clock arrival at the registers. Flat
timing takes that mean over both levels' registers, the top's own runs
over the top's, and in release 2.0 the two lie about 0.2 ns apart. In
signoff-20 flat timing therefore read the hold of ``trig_time``,
``ro_ready`` and ``test_scan_in[24]`` 46 ps short at the fast corner and
the setup of ``test_scan_out[27]`` 28 ps short at the slow one, where the
top's sign-off met them. The top's timing repair on the sign-off's
extraction reads ``constraints/noatak_fex_flat.sdc`` on top of the layout's
constraints, which moves the reference of the inputs that the top's
registers take 0.3 ns earlier for hold and that of the scan outputs 0.3 ns
later for setup. In signoff-22 flat timing gives setup +0.082 ns and
hold +0.058 ns, worst over the four modes and both corners.

.. list-table:: Results on route-13 (flat-4)
   :header-rows: 1

   * - check
     - result
   * - ``flat-timing``, setup
     - +0.188 ns at the slow corner, worst over all four modes, and +2.388 ns
       at the fast one
   * - ``flat-timing``, hold
     - +0.141 ns at the slow corner and +0.046 ns at the fast one, worst
       over all four modes
   * - ``flat-boundary``, setup
     - views at most 5 ps optimistic (``u_group0/tpl_data[39]``, slow
       corner, every mode), against 20 ps allowed
   * - ``flat-boundary``, hold
     - views at most 11 ps optimistic (``u_group0/raw_word_last``, fast
       corner, ``func``, ``shift`` and ``bist``)

Netlist simulations
~~~~~~~~~~~~~~~~~~~

The testbenches in ``tb/netlist`` run the layout netlists in the four-state
simulator with the kit's cell and SRAM models and no timing. The top's
netlist is loaded with the partition netlist for its four instances. The
runs take the final netlist of each level from the layout build, and the
placed one until routing has written it (``NETSIM_TOP_NETLIST`` and
``NETSIM_GROUP_NETLIST`` select others). A missing netlist fails the run.
``test_mode``, ``test_scan_en`` and ``test_scan_in`` are held low
throughout, and every flop and memory starts unknown.

``make netsim`` runs the four checks below, ``make netsim-bad`` gives each
a deliberate fault and passes only when the check fails with the expected
line, and ``make netsim-rtl`` runs the top-level bench on the RTL, where it
must pass as well.

Outputs are checked at both edges of every ``clk_core`` cycle. A data bus
is exempt while its valid is low. The scan outputs count as data of the
shift mode, because they show the last flop of each chain and several
chains end on a data flop without reset. While ``pwr_sw_en`` is low the
clamps must still hold the group bits of ``test_scan_out`` at 0, so those
are checked then.

.. list-table::
   :header-rows: 1

   * - level
     - known at every edge
     - known while
   * - ``noatak_fex``
     - ``ro_valid``, ``ro_last``, ``reg_ack``, ``pwr_sw_en``,
       ``test_mbist_done``, ``test_mbist_fail``
     - ``ro_data`` with ``ro_valid`` high, ``reg_rdata`` with ``reg_ack``
       high after a read, ``test_scan_out[23:0]`` with ``pwr_sw_en`` low
   * - ``fex_group``
     - ``tpl_ack``, ``raw_req_ready``, ``raw_word_valid``, ``raw_word_ok``,
       ``raw_word_last``, ``hit_valid``, ``hit_lost``, ``bist_pass``
     - ``raw_word_data`` with ``raw_word_valid`` high, ``hit_data`` with
       ``hit_valid`` high

Reset (``netsim-reset``). At the top both resets are asserted at time 0
while ``adc_data``, ``trig_time``, ``ro_ready`` and the register inputs are
unknown. Checking starts two ``clk_hk`` edges later, the resets are
released two edges after that (about 190 ns), and the run continues for
600 ``clk_core`` cycles with reads of ``ID``, ``REVISION`` (the value of
``tests/release/revision.hex``) and ``PWR_STATUS`` (OFF). The names of the
sequencer's clamp flop and of the memory macros, which synthesis and
layout choose, come from a header that ``scripts/netsim_names.py`` traces
from the netlists, so the bench names only the RTL's ports. The
partition is held in ``rst_n`` for 16 cycles with its configuration inputs
at their reset values and ``adc_data`` unknown. Checking starts at the
second edge of the reset and lasts 500 cycles after the release.

Power-down and power-up (``netsim-power``). Every output port of the four
``fex_group`` instances is forced unknown whenever VDD_SW is off: from
power-on, and in a power-down from the ``clk_hk`` edge that engages the
clamps, until ``PWR_RAMP`` cycles after ``pwr_sw_en`` rises. The groups
share VDD_SW, so all four are forced together. While they are off every
word of their memories is made unknown, since the templates and ring
buffers are lost with the supply. The run powers the groups up, loads the
template of channel 3 and plays case ``power_up`` of the top-level
testbench, in which channel 3 pulses and channel 5 is enabled without a
template. It then powers the groups down, sends four triggers, which must
give four frames and eight raw blocks, powers up, loads the template again
and plays the case once more. Both plays must give the case's 12 frames,
27 records and 24 raw blocks word for word.

The outputs are forced from the clamps' engagement rather than from the
fall of the up flag, because the group is still powered until
``pwr_sw_en`` falls. The hit merge counts the hits and lost-hit pulses of
a group whose flag is low as lost hits until the clamps engage, so outputs
forced four ``clk_hk`` cycles earlier reach the trailers' incomplete flag.

Memory BIST (``netsim-bist``). After power-on and power-up, ``test_mbist``
is raised. ``test_mbist_done`` must rise within 6,180 cycles with
``test_mbist_fail`` low, and ``BIST_PASS`` must read 0x3FFF. A failing run
names each memory whose flag is clear.

BIST restart (``netsim-bist-restart``). As the memory BIST run, but
``test_mbist`` falls 1,924 cycles after it rose, while the first run still
reads its memories, and rises again one cycle later (``+restart_offset``
sets another cycle). The second run must pass as a first run does.

.. list-table:: Faults
   :header-rows: 1

   * - target
     - fault
     - expected line
   * - ``netsim-reset-bad``
     - reset of the flop behind ``bist_pass[0]`` of the partition, and
       behind ``test_mbist_done`` of the top, tied inactive in a copy of
       the netlist
     - ``bist_pass ... is unknown``, ``test_mbist_done is unknown``
   * - ``netsim-power-bad``
     - the sequencer's clamp flop held at released
     - ``test_scan_out ... with the groups off is unknown``
   * - ``netsim-bist-bad``
     - the template memory of strip 1 in ``u_group2`` replaced by a model
       with bit 21 of word 37 stuck at 0
     - ``failing memories: u_group2 template of strip 1``
   * - ``netsim-bist-restart-bad``
     - the same memory fault under the restart
     - ``failing memories: u_group2 template of strip 1``
   * - ``netsim-revision-file-bad``
     - the reset run with a copy of ``tests/release/revision.hex`` whose
       lowest bit is flipped
     - ``REVISION after reset: got``

On the final netlists of route-13 every run passed (signoff-15). The
power run compared both plays of 12 frames, 27 records and 24 raw blocks,
and ``test_mbist_done`` rose with ``test_mbist_fail`` low at the 5,784th
``clk_core`` edge, which the bench, counting edges until it sees the
output high, reports as 5,785 cycles. The restart case was added after
release 1.0 and run on the release's final netlists, equal by checksum to
route-13's (release-1), where it passed. No run includes timing.

Equivalence
~~~~~~~~~~~

The synthesis netlist and the final layout netlist of each level are
proven equal to the RTL. The partition is proven on its own, with its three
SRAMs compared at their pins. At the top the four ``fex_group`` instances
and the two hit-buffer SRAMs are black boxes compared at their pins, so the
top's proof covers its own logic and the signals to and from each partition,
and the partition's proof covers the rest. A proof passes only when it
closes. A difference, a proof left open when its time runs out, or an input
that cannot be read fails.

``make equiv`` runs the four proofs, and ``make equiv-group`` and
``make equiv-top`` run those of one level. ``EQUIV_STAGE`` selects another
layout stage (``placed``, for instance) and ``EQUIV_LAYOUT_DIR`` another
layout build. ``make equiv-bad`` turns one NAND gate of the partition's
layout netlist into a NOR gate and passes only when the proof reports a
difference. All four proofs closed on the netlists of route-13
(signoff-15).

.. list-table::
   :header-rows: 1

   * - input
     - synthesis netlist
     - layout netlist
   * - ``test_scan_en``
     - free
     - held at 0
   * - ``test_mode``, ``test_scan_in`` and the functional inputs
     - free
     - free
   * - ``test_scan_out`` bits that end a stitched chain (all six in the
       partition, bits 28 to 24 at the top)
     - compared (low in both)
     - tied low in a copy of the netlist, as the RTL drives them

Bits 23 to 0 of the top's ``test_scan_out`` come from the partitions
through the clamps, so they are compared at both stages. Registers are
matched by what they store rather than one to one, and every power-up state
of the netlist must act as some power-up state of the RTL. The RTL leaves a
value unknown only where an index can pass the end of an array
(``group_hit_merge`` and ``cf_timer``), and the netlist must agree whatever
that value is. Fill and decap cells are dropped, and antenna diodes, which
only load a net, are let off.

The following are not covered by the proofs:

* Glitches on clocks, clears and resets. The check for them is off at
  both levels, because the peak finders' ``since_last`` counters, which
  reset to all ones, are built as flops that reset to zero and hold the
  complement, which the rule cannot match to the RTL, and because the top
  has two clocks. The ``test_mode`` selection in ``reset_sync`` and the
  strips' clock gates are therefore not checked for pulses here.
* Crossings between ``clk_core`` and ``clk_hk``. Clock edges are taken as
  ideal, so the synchronizers are proven as logic, not for metastability
  or for the order of the two clocks' edges.
* Scan shift and the order of the chains, which the sections Scan chains
  and Scan shift simulation cover.
* Timing, and the SRAMs beyond their pins.
