Noatak-FEX integration notes
============================

``noatak_fex`` is a hard block of 5,443.76 x 1,191.54 um (6.49 mm2, run
route-7) for the chip top, placed between the ADC bank to the south and the
serializer to the north. The outline follows the measured cell area and can
move with the netlist until sign-off. It serves 8 channels, two in each of
four channel-group partitions. Every signal port belongs to the always-on
top on VDD_AON. The partitions run on VDD_SW, which an off-chip load switch
drops between runs, and the block isolates them itself with clamps on
VDD_AON, so the chip top adds no isolation or level shifting. The design,
floorplan and budgets are in "Noatak-FEX specification", and the ports and
registers in "Noatak-FEX interface".

Views
-----

The block is handed over once both levels sign off and the power-down and
memory BIST simulations pass on the final netlist. None of the views below
has been delivered yet. The constraint files by mode stand in the
repository, and every layout view comes with sign-off.

.. list-table::
   :header-rows: 1

   * - view
     - contents
     - state
   * - GDS
     - the block with its four partitions merged
     - at sign-off
   * - LEF
     - outline, pins, TopMetal2 supply straps, obstruction on every layer
       up to TopMetal1
     - at sign-off
   * - Liberty
     - one per sign-off corner, slow (1.08 V, 125 C) and fast (1.32 V,
       -40 C, with the SRAMs at -55 C), including the clock insertion delay
     - at sign-off
   * - netlist
     - Verilog of the top with the partition netlists
     - at sign-off
   * - SPEF
     - one per corner, top and partitions
     - at sign-off
   * - SDC
     - one per mode: ``func``, ``standby``, ``shift``, ``bist``
     - in the repository, final copy at sign-off
   * - UPF
     - the VDD_AON and VDD_SW domains, the clamps and their enable
     - at sign-off
   * - partition abstracts
     - LEF and Liberty of ``fex_group`` for flat timing
     - at sign-off

The kit has no SRAM timing at -40 C, so the fast corner pairs the cells at
-40 C with the SRAMs at -55 C.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - supply
     - voltage
     - feeds
     - TopMetal2 taps
   * - VDD_AON
     - 1.2 V
     - the top, every signal port
     - 4
   * - VDD_SW
     - 1.2 V
     - the four partitions, switched off chip
     - 6
   * - VSS
     - 0 V
     - both
     - 6

The straps run along the length on TopMetal2 (VDD_SW over the partitions,
VDD_AON over the top strip, VSS over both). The taps are evenly spaced
along the length at the positions given in the specification's section
Power grid and IR drop. The block's IR-drop analysis takes the taps as
ideal sources, so the chip's drop up to the taps is outside the block's
budget.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - south
     - ``adc_data[95:0]``, each group's 24 bits below that group's own
       ``adc_data`` pins, and ``clk_core`` at x = 2,736.72 um
   * - north
     - ``trig_valid`` and ``trig_time[15:0]`` from x = 1,814.40 to
       1,830.36 um, ``ro_data[31:0]``, ``ro_valid``, ``ro_last`` and
       ``ro_ready`` from x = 3,627.96 to 3,659.04 um
   * - west
     - ``clk_hk``, ``reg_*``, ``pwr_sw_en``, ``rst_core_n``, ``rst_hk_n``,
       ``test_*``
   * - east
     - none

Pin positions are those of route-7. Signal pins are on Metal3 (west edge)
and Metal4 (north and south edges). The ADC inputs have no buffer at the
top and run straight to the partitions' pins. Port timing is given in the
specification's section Port budgets. Every port delay counts from the mean
arrival of its clock at the block's registers. The chip top therefore adds
the block's clock insertion delay, which the Liberty view carries, when it
aligns the ADC data and the link with their clocks.

Clocks and resets
-----------------

The chip top must provide:

* ``clk_core`` at 160 MHz from the ADC bank, entering on the south edge,
  the clock to which ``adc_data`` is launched,
* ``clk_hk`` at 20 MHz, asynchronous to ``clk_core``, entering on the west
  edge,
* both clocks at 25 MHz during scan shift,
* a power-on reset that asserts ``rst_core_n`` and ``rst_hk_n`` together,
  with both clocks running, for at least the minimum lengths given in the
  specification's section on resets,
* ``test_mode``, ``test_scan_en`` and ``test_mbist`` held low in operation.

Both clocks must run whenever registers are accessed, because a request to
a ``clk_core`` register is not acknowledged while ``clk_core`` is stopped
or in reset. Only the power-on reset returns the sequencer to OFF. Either
reset alone leaves the power state as it is. ``test_mode`` holds
``pwr_sw_en`` high, so it must never be set while VDD_SW is meant to be
off.

Load switch and power sequence
------------------------------

The chip top must provide the load switch on VDD_SW, enabled by
``pwr_sw_en`` (active high, a VDD_AON output). ``pwr_sw_en`` is low from
power-on reset until software asks for power, so VDD_SW is off after
power-on. VDD_SW must be within its operating range after ``PWR_RAMP``
cycles of ``clk_hk`` from the rise of ``pwr_sw_en`` (200 cycles, or 10 us,
at reset, and up to 65,535 cycles).

The sequence runs through the registers.

#. Write 1 to ``PWR_CTRL``. The sequencer raises ``pwr_sw_en``, waits
   ``PWR_RAMP``, releases the group reset and then the clamps.
#. Poll ``PWR_STATUS`` until the state is ON, and ``STATUS`` until the
   groups are up.
#. Load every template through ``TPL_ADDR``, ``TPL_DATA_LOW`` and
   ``TPL_DATA_HIGH``, then set ``TPL_VALID`` and the channel enables.
#. Set ``CTRL`` run.

To power down, write 0 to ``PWR_CTRL``. The sequencer stops the groups,
engages the clamps, asserts the group reset and drops ``pwr_sw_en``. The
templates are lost with VDD_SW and must be loaded again after the next
power-up. Memory BIST needs the groups powered, and it leaves every
template invalid.

Power
-----

The power intent is ``upf/noatak_fex.upf``. It names two domains: PD_AON,
the top on VDD_AON, and PD_SW, the four ``fex_group`` instances on VDD_SW.
Both run at 1.2 V with the shared VSS. VDD_SW has no switch cell in the
block, because the load switch is off chip, and the intent states PD_SW as
on while ``pwr_sw_en`` is high. The isolation strategy covers every output
of PD_SW with a clamp value of 0, located in the parent and supplied from
VDD_AON. It describes the clamps that already stand in the RTL (the AND
gates of ``iso_clamp`` above each group, enabled by ``clamp_n`` from
``power_seq``, active low), so no isolation cell is to be inserted. No
state is retained.

``make upf-check`` reads the intent with the router's ``read_upf`` on the
placed top and compares it with the layout and the RTL: the two domains,
the instances in PD_SW against every ``fex_group`` instance, the supply
nets against the layout's, no switch, and the isolation signal against the
enable of every ``iso_clamp``, whose outputs must all be ANDed with it.
Every output port of ``fex_group`` must reach the top through an
``iso_clamp`` input.
The names inside the RTL (``u_power_seq/clamp_n``) are not in the flat
netlist, so they are checked against the RTL text only. The intent is not
simulated, and no tool here inserts or verifies cells from it.
``make upf-check-bad`` must see the check refuse a copy that leaves
``u_group3`` out of PD_SW.

Grid
~~~~

Each partition has Metal1 rails, Metal5 straps across its SRAMs' Metal4
supply pins, and TopMetal1 straps of 2.2 um every 75.6 um that are its
supply pins. The top has the same rails and TopMetal1 straps in its own
rows, and TopMetal2 straps of 6 um every 40 um along the length: VDD_SW and
VSS over the partitions, joined to the partitions' pins by vias, and
VDD_AON and VSS over the strip. The partitions' TopMetal1 pins end about
11 um below their north edge, and the strip's TopMetal1 straps start above
the halo, so a ground strap of about 25 um on TopMetal2 runs along the
partitions' north edge and overlaps both ends by 6.5 um
(``PDN_BRIDGE_OVERLAP``). Without it the strip's ground would reach the
taps only through the margins and the channels.

Taps
~~~~

The chip feeds the block at points on its TopMetal2 straps, evenly spaced
along the length. VDD_SW taps stand on the strap nearest the middle of the
partitions and VDD_AON taps on the strap nearest the middle of the strip.
VSS taps stand on the wide ground strap along the partitions' north edge,
which both levels' grounds join, because the strip's ground current would
otherwise cross the partitions to reach them. Each tap is taken as 6 um
across. ``make ir-taps`` writes them from the top's layout into
``signoff/noatak_fex_power.toml``, whose sources sign-off's IR check and
the project's own check both use, and ``make ir-check`` fails when the
file no longer matches the layout. The positions below are those of the
top's layout on a die of 5,443.76 x 1,191.54 um.

.. list-table::
   :header-rows: 1

   * - rail
     - taps
     - x (um)
     - y (um)
   * - VDD_SW
     - 6
     - 453.65, 1,360.94, 2,268.23, 3,175.53, 4,082.82, 4,990.11
     - 440.00
   * - VSS
     - 6
     - 453.65, 1,360.94, 2,268.23, 3,175.53, 4,082.82, 4,990.11
     - 836.04
   * - VDD_AON
     - 4
     - 680.47, 2,041.41, 3,402.35, 4,763.29
     - 1,020.00

IR drop
~~~~~~~

The specification allows 2% of 1.2 V per rail at 1.25 times the workload's
power, with the drops of both levels added. Sign-off's IR check holds each
level to 0.8% at the workload's power. ``make ir-check`` computes the sum.
For each level, the router builds the supply networks of the final layout
with every instance's power from that level's sign-off power run
(``power/instances.tsv``) times 1.25, and each copy of the partition draws
the total of the partition's run. The top is fed at its taps and the
partition over its TopMetal1 pins. The networks are written out and solved
again by ``scripts/check_ir.py``, whose worst drop must agree with the
router's within 5%. At each point of the partition the partition's drop is
added to the top's drop at the nearest node of the same rail under that
point, for every copy. The worst of these sums and of the top's own drop
outside the partitions must not exceed 2% on any rail.
Every line of the output begins with PASS or FAIL, and a file that cannot
be read, a macro without power or a network that draws no current fails the
check. ``make ir-check-bad`` must see it fail with the top fed from the
first VDD_SW and VSS taps alone.

Own checks
----------

Sign-off does not measure the floorplan and scan targets below, so the
project checks them with scripts of its own, and a testbench shifts
patterns through every scan chain. Each script prints one line for each
item, beginning with PASS or FAIL and giving its figure, and exits with a
non-zero status when an item fails or when a file, section or object that
it needs cannot be read.

``make checks`` runs all of them on the final layout of both levels.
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
     - 62% within 2 points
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

Partition utilization
~~~~~~~~~~~~~~~~~~~~~

Utilization is counted as the specification's section Utilization defines
it. The standard-cell area leaves out fill and decap cells, and the core is
the extent of the rows less the three SRAMs grown by the partition's macro
halo. The check also requires exactly three SRAMs. A placed layout reads
below the target, because the clock tree and the repairs after placement
still add cells.

Channels
~~~~~~~~

The four ``fex_group`` instances must stand in one row. The gap between
each pair of neighbours, the gaps from the outer instances to the west and
east core edges, and the gap from each instance to the south core edge must
not exceed 40 um. The north side of the row faces the top strip and is not
a channel.

Strip windows
~~~~~~~~~~~~~

The strip is the core above the top edge of the partitions. Windows of
500 um are stepped by 100 um along it, and the last window ends at the
east core edge. In each window the standard-cell area, clipped to the
window, is divided by the window's area less the hit-buffer SRAMs grown by
the top's macro halo. The placed-design check in continuous integration
takes its utilization and strip figures from the same code.

Scan chains
~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~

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

Bad copies
~~~~~~~~~~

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
     - top DEF with 4,000 cells from east of x = 1,000 um moved into the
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
-----------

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

Results
~~~~~~~

The partition's final layout of run route-1 took 10 s for the four
sessions.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - result
   * - ``macros``
     - 3 SRAMs in R0 and MX
     - PASS
   * - ``supply``
     - 125,545 pins
     - PASS
   * - ``unrouted``
     - 0 of 33,317 nets
     - PASS
   * - ``drc``
     - 0 markers
     - PASS
   * - ``unmatched``
     - 0 in 4 modes
     - PASS
   * - ``unconstrained``
     - 0 in 4 modes, 3,602 scan enable pins bounded for setup alone in
       the layout's constraints and ``bist``
     - PASS
   * - ``setup``
     - -1.329 ns slow (total -856.99 ns), +0.784 ns fast
     - FAIL
   * - ``hold``
     - +0.224 ns slow, +0.062 ns fast
     - PASS

Route-1 was built while the flow still timed the ports from an ideal clock
edge, so hold repair padded the inputs with delay cells. Counted from the
mean arrival (about 1.36 ns at the slow corner), the path from ``raw_req_len[0]``
to ``u_raw_port.remaining[2]`` misses setup by 1.33 ns. The flow now reads
the constraints again after the clock tree, and this item passes only on a
layout routed since.

The top has not been routed, so its gate has not been run on a final
layout. On the placed top of run ci-1 (``FLOW_CHECK_STAGE=placed``),
``macros`` (two SRAMs and four partitions), ``supply`` (61,846 pins) and
both constraint items in all five sessions passed. The wire, DRC and slack
items mean nothing before routing and were not judged there.

Bad copies
~~~~~~~~~~

``make flow-check-bad`` spoils copies of the partition's final layout, and
of the top's placed layout for the partition's orientation, in
``build/flowcheck/bad``. It runs only the item concerned on each and passes
only when that item fails with the expected line. No open-items list is
read except in the last two cases. The whole run takes about 25 s.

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
     - ``FAIL  fex_group drc:`` with markers (258)
   * - constraints with a false path from a missing port
     - ``FAIL  fex_group unmatched: 1 query``
   * - constraints without output delays
     - ``FAIL  fex_group unconstrained:`` (104 endpoints)
   * - constraints with the ADC inputs at 9 ns late and -3 ns early
     - ``FAIL  fex_group setup:`` and ``FAIL  fex_group hold:`` at the slow
       corner
   * - the layout as built, with a row over its passing ``supply`` item
     - ``FAIL  fex_group supply:`` asking to remove the row
   * - the unpowered copy above, with a row for the level
     - ``OPEN  fex_group supply:``, and the gate passes

Netlist simulations
-------------------

The testbenches in ``tb/netlist`` run the layout netlists in the four-state
simulator with the kit's cell and SRAM models and no timing. The top's
netlist is loaded with the partition netlist for its four instances. The
runs take the final netlist of each level from the layout build, and the
placed one until routing has written it (``NETSIM_TOP_NETLIST`` and
``NETSIM_GROUP_NETLIST`` select others). A missing netlist fails the run.
``test_mode``, ``test_scan_en`` and ``test_scan_in`` are held low
throughout, and every flop and memory starts unknown.

``make netsim`` runs the three checks below, ``make netsim-bad`` gives each
a deliberate fault and passes only when the check fails with the expected
line, and ``make netsim-rtl`` runs the top-level bench on the RTL, where it
must pass as well.

Outputs that must be known
~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Checks
~~~~~~

Reset (``netsim-reset``). At the top both resets are asserted at time 0
while ``adc_data``, ``trig_time``, ``ro_ready`` and the register inputs are
unknown. Checking starts two ``clk_hk`` edges later, the resets are
released two edges after that (about 190 ns), and the run continues for
600 ``clk_core`` cycles with reads of ``ID`` and ``PWR_STATUS`` (OFF). The partition is held in
``rst_n`` for 16 cycles with its configuration inputs at their reset values
and ``adc_data`` unknown. Checking starts at the second edge of the reset
and lasts 500 cycles after the release.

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
give four frames and eight raw blocks, powers up, loads the
template again and plays the case once more. Both plays must give the
case's 12 frames, 27 records and 24 raw blocks word for word.

The outputs are forced from the clamps' engagement rather than from the
fall of the up flag, because the group is still powered until
``pwr_sw_en`` falls. The hit merge counts the hits and lost-hit pulses of
a group whose flag is low as lost hits until the clamps engage, so outputs
forced four ``clk_hk`` cycles earlier reach the trailers' incomplete flag.

Memory BIST (``netsim-bist``). After power-on and power-up, ``test_mbist``
is raised. ``test_mbist_done`` must rise within 6,180 cycles with
``test_mbist_fail`` low, and ``BIST_PASS`` must read 0x3FFF. A failing run
names each memory whose flag is clear.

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

Results
~~~~~~~

.. list-table:: Placed netlists of both levels (layout seed 1), two threads
   :header-rows: 1

   * - run
     - result
     - time
   * - reset, partition and top
     - pass
     - 1 s each
   * - power-down and power-up
     - pass, 24 frames and 48 raw blocks compared
     - 12 s
   * - BIST
     - pass, done after 5,782 cycles
     - 4 s
   * - each fault
     - caught with the expected line
     - 1 to 17 s

The routed netlists have not been simulated yet, and no run includes
timing.

Equivalence
-----------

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
difference.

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
  both levels, because the peak finders' ``since_last`` counters, which reset to all
  ones, are built as flops that reset to zero and hold the complement,
  which the rule cannot match to the RTL, and because the top has two
  clocks. The ``test_mode`` selection in ``reset_sync`` and the strips'
  clock gates are therefore not checked for pulses here.
* Crossings between ``clk_core`` and ``clk_hk``. Clock edges are taken as
  ideal, so the synchronizers are proven as logic, not for
  metastability or for the order of the two clocks' edges.
* Scan shift and the order of the chains, which the sections Scan chains
  and Scan shift simulation cover.
* Timing, and the SRAMs beyond their pins.
