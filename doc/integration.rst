Noatak-FEX integration notes
============================

``noatak_fex`` is a hard block of 4,998.32 x 1,133.26 um (5.66 mm2, run
place-6) for the chip top, placed between the ADC bank to the south and the
serializer to the north. The outline follows the measured cell area and will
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
     - ``adc_data[95:0]``, each group's 24 bits below that group, and
       ``clk_core`` at x = 2,514.16 um
   * - north
     - ``trig_valid`` and ``trig_time[15:0]`` from x = 1,591.33 to
       1,791.33 um, ``ro_data[31:0]``, ``ro_valid``, ``ro_last`` and
       ``ro_ready`` from x = 3,236.99 to 3,436.99 um
   * - west
     - ``clk_hk``, ``reg_*``, ``pwr_sw_en``, ``rst_core_n``, ``rst_hk_n``,
       ``test_*``
   * - east
     - none

Pin positions are those of place-6. Port timing is given in the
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
