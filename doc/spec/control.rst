Control
=======

The control side of the top holds the register port (``reg_port``), the
configuration and status registers (``cfg_regs``), the power sequencer
(``power_seq``), the isolation clamps (``iso_clamp``, one instance per
group) and the memory BIST controller (``mbist_ctrl``). The register port
and the sequencer run on ``clk_hk``, so the load switch can be worked while
``clk_core`` is stopped or in reset. Everything else runs on ``clk_core``.
The register map is given in "Noatak-FEX interface", section Registers.
This section gives the behaviour behind it.

Clocks and domains
------------------

.. list-table::
   :header-rows: 1

   * - domain
     - clock
     - reset inside the domain
     - contents
   * - core
     - ``clk_core``
     - ``rst_core_n`` through ``u_core_reset``
     - core side of the handshake, ``cfg_regs``, ``mbist_ctrl``, the hub,
       the flops behind the clamps
   * - group
     - ``clk_core``
     - ``rst_core_n`` or the sequencer's request, through one
       ``reset_sync`` above each group
     - the four ``fex_group`` instances
   * - housekeeping
     - ``clk_hk``
     - ``rst_hk_n`` through ``u_hk_reset``
     - port side of ``reg_port``
   * - power
     - ``clk_hk``
     - both resets together, through ``u_power_reset``
     - ``power_seq`` with ``PWR_CTRL`` and ``PWR_RAMP``

The channel registers of each group and the general configuration
registers (``CTRL`` run, ``TRIG_WINDOW``, ``RAW_CONFIG`` and the three
template registers) sit on five clock gates that open only for a register
write and during reset, because these flops (about 740 with eight channels)
are idle in operation. The gates open in reset so that a reset whose
synchronizer starts asserted still sees clock edges at these flops in
simulation from a random start. The counters,
``TPL_VALID``, the gated channel enables and the read registers stay on the
free-running clock. In ``test_mode`` every gate is open.

Every group input is driven from a flop in the top except ``adc_data``,
which goes straight from the ports to the groups. The channel registers
themselves drive ``cfg_strip``, so each group's bank is placed above its
group. ``enable`` is the register bit ANDed with the synchronized group-up
flag and registered, and ``template_valid`` is the ``TPL_VALID`` bit
registered in the bank, one cycle behind it. ``tpl_req`` is registered once
more above each group, and BIST mode and the BIST operation once more in a
single stage that drives all four groups, because their sources are up to
4.5 mm away and the group's input budget leaves no time for that wire. The
group pins therefore follow them by one cycle. ``tpl_strip``, ``tpl_addr``
and ``tpl_data`` come straight from the template registers, which cannot
change while a template write is pending, so they are steady at the group
pins from the cycle before ``tpl_req`` rises there until it falls. Every
group output passes its clamp and then a flop above the group.

Resets
------

Each reset asserts asynchronously and clears every flop that it reaches at
once. It is released through a ``reset_sync``, so the domain leaves reset on
the second edge of its clock after the port rises.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - leaves
     - minimum length
   * - ``rst_core_n`` alone
     - the core domain (configuration, counters, BIST results, hub) and the
       groups
     - the power state and the housekeeping domain
     - 100 ns (2 ``clk_hk`` cycles)
   * - ``rst_hk_n`` alone
     - the register port and the hk side of the handshake
     - the power state and everything on ``clk_core``
     - 50 ns (1 ``clk_hk`` cycle)
   * - both together
     - all of the above, and the sequencer to OFF (``pwr_sw_en`` low, clamps
       engaged, group reset asserted)
     -
     - both low at the same time for 100 ns

The minimum for ``rst_core_n`` comes from the read-data hold register, which
has no reset. Its read data is handed to clk_hk when the synchronized
acknowledge is seen. That happens no later than two ``clk_hk`` periods
(100 ns) after ``rst_core_n`` asserts, even for an acknowledge raised just
before the reset. An access that the reset interrupts is performed again after the
release (see Register port). It cannot rewrite the hold register earlier
than six ``clk_core`` cycles (38 ns) after the release, which is 138 ns
after the reset asserted for a 100 ns reset, so the hk side never takes a
hold register that is being written. The group reset then lasts at least
100 ns as well, plus the two ``clk_core`` edges of its synchronizer.

For ``rst_hk_n`` the length only has to cover the spread of the reset net.
The request to clk_core falls with the reset and is held low by the hk
reset synchronizer for two more ``clk_hk`` edges. The acknowledge
synchronizer in clk_hk resets to 1 and only shows the core side's true
acknowledge two edges later. The core side therefore always sees the
request fall, and the hk side never starts a new core access before the
old acknowledge has fallen.

The power domain is reset only by the overlap of the two resets, so a reset
of either domain alone can never switch the groups off while the other
domain still samples them. The overlap also has to cover the
``rst_core_n`` minimum because it resets the core domain too. At power-on
both clocks must run. The sequencer then stays in OFF until software
requests power.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - method
   * - ``request``
     - hk side of ``reg_port``
     - core side
     - ``sync_2ff``, reset to 0
   * - address, write flag, write data
     - hold registers in clk_hk (no reset)
     - capture registers in clk_core (no reset)
     - held from before the request rises until the acknowledge has
       fallen, captured in the first cycle in which the synchronized
       request is seen
   * - ``ack``
     - core side of ``reg_port``
     - hk side
     - ``sync_2ff``, reset to 1
   * - read data
     - hold register in clk_core (no reset)
     - ``reg_rdata``
     - written before the acknowledge rises, taken when it is seen
   * - group-up flag
     - ``power_seq``
     - ``cfg_regs``, hit merge, raw collection
     - one ``sync_2ff``, fanned out to all groups
   * - group reset request
     - ``power_seq``
     - group resets, ``cfg_regs``
     - ``reset_sync`` per group (asynchronous assertion), and a
       ``sync_2ff`` for the template clears in ``cfg_regs``
   * - clamp enable
     - ``power_seq``
     - clamp gates, then flops on ``clk_core``
     - changes only while the synchronized group-up flag is low (see Power
       sequence)
   * - clamp state
     - ``power_seq``
     - template requests above the groups
     - one ``sync_2ff``
   * - ``rst_core_n``, ``rst_hk_n``
     - ports
     - every domain
     - ``reset_sync`` in each domain
   * - ``test_mode``, ``test_scan_en``
     - ports
     - reset synchronizers, clock gates, sequencer outputs, groups
     - static in each mode
   * - ``test_mbist``
     - port
     - BIST mode for ``mbist_ctrl``, ``cfg_regs``, the hit buffer and the
       groups
     - one ``sync_2ff``

Every path between the two clocks starts or ends at one of these and is
bounded to one ``clk_core`` period by the constraints.

Register port
-------------

The port is a four-phase handshake on ``clk_hk``. The master raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds
them. The port raises ``reg_ack`` when the access is done, with
``reg_rdata`` valid for a read. The master then drops ``reg_req`` and the
port drops ``reg_ack`` on the next edge that sees it low. ``reg_rdata``
keeps the data of the last read. A request is taken on a ``clk_hk`` edge
at which ``reg_req`` is high, ``reg_ack`` is low and the synchronized
acknowledge from clk_core has fallen.

Addresses 0xF00 to 0xFFF are served in clk_hk (``PWR_CTRL``, ``PWR_RAMP``
and ``PWR_STATUS``, the rest read 0). Every other address crosses to
clk_core. The hk side copies the request into its hold registers and
raises ``request``. The core side captures the held values in the first
cycle in which the synchronized request is high, performs the access in
``cfg_regs`` and raises ``ack``. It lowers ``ack`` when the request falls.

Edge n is the ``clk_hk`` edge at which the master first samples the event,
counted from the edge that takes the request. ``reg_ack`` falls at the
first edge that sees ``reg_req`` low. After ``rst_hk_n``, edge 0 is the
second edge after its rise.

.. list-table:: Handshake timing at 20 and 160 MHz, in ``clk_hk`` edges
   :header-rows: 1

   * - event
     - edge
   * - ``reg_req`` first sampled high, request taken
     - 0
   * - ``reg_ack`` high, hk register
     - 1
   * - ``reg_ack`` high, core register
     - 4
   * - ``reg_ack`` low
     - first edge that sees ``reg_req`` low
   * - next core request can be taken
     - 2 to 3 edges after ``reg_ack`` falls
   * - first core read after ``rst_hk_n`` rises, acknowledged
     - 7

In clk_core a read or a write takes five cycles after the synchronized
request is seen: capture, access, the banks' strobe, the banks' read word
and acknowledge. A write to
``TPL_ADDR``, ``TPL_DATA_LOW`` or ``TPL_DATA_HIGH`` waits in clk_core while
a template write is pending and is acknowledged after it completes.

A request to a clk_core register is not acknowledged while clk_core is in
reset, and waits, except one whose acknowledge was raised just before
``rst_core_n`` asserted, which may be acknowledged during the reset. The
core side starts only from its reset state and a synchronized request, so
an access in progress when ``rst_core_n`` asserts is performed again after
the release. A read interrupted in this
way returns the register's value before the reset or its reset value. If
``rst_hk_n`` withdraws a request while the core side is still working on
it, the core side finishes the access, raises no acknowledge and takes the
next request only after seeing the request low.

Configuration registers
-----------------------

General registers are read and written in the cycle in which the access
is performed. Each group's bank registers the strobe, channel and word
once, above its group, and is read or written in the next cycle, with the
write data that the register port holds for the whole access. It registers
its read word there, and the read data is the OR of the four bank words and
the general word, which stand until the access is acknowledged. Read-only
registers ignore writes.

A write to ``TPL_DATA_HIGH`` stores the word and raises ``tpl_req`` of the
group in ``TPL_ADDR`` bits 9:8, with ``tpl_strip``, ``tpl_addr`` and
``tpl_data`` taken from the three template registers. ``tpl_req`` is held
until the group's ``tpl_ack`` has passed the clamp and the top's flop, so
it falls in the second cycle after the cycle in which ``tpl_ack`` is high
at the group pin. ``STATUS`` bit 1 is set while any ``tpl_req`` is high. A
pending template write is cancelled, and none is started, while the
synchronized group reset request is high or while BIST mode is active,
because the group then cannot answer. The flop above each group passes
``tpl_req`` on only while the synchronized clamp state shows the clamps
released, because an engaged clamp would swallow the group's one-cycle
``tpl_ack``. A template write performed in RELEASE therefore waits and is
completed once the clamps release in UNCLAMP.

The counters saturate at 0xFFFFFFFF. ``LOST_HITS`` adds the hit merge's
count of hits lost in the cycle, the others add one for each pulse of
their source. In the cycle in which a write of 1 to ``CTRL`` bit 1 is
performed, each counter takes that cycle's count in place of its sum, so
that the events of that cycle are kept and the counter counts from it on.

Power sequence
--------------

``power_seq`` drives the load switch, the clamps, the group reset and the
group-up flag, each from its own flop, so that no decode glitch reaches
them. The request in ``PWR_CTRL`` is looked at only in OFF and ON. A
sequence, once started, runs to its end, and a request that changed in
the meantime is taken there.

.. list-table:: Sequencer states (``PWR_STATUS`` bits 2:0)
   :header-rows: 1

   * - code
     - state
     - ``pwr_sw_en``
     - clamps
     - group reset
     - up flag
     - cycles in the state
   * - 0
     - OFF
     - 0
     - engaged
     - asserted
     - 0
     - until requested
   * - 1
     - RAMP
     - 1
     - engaged
     - asserted
     - 0
     - ``PWR_RAMP`` (0 acts as 1)
   * - 2
     - RELEASE
     - 1
     - engaged
     - released
     - 0
     - 4
   * - 3
     - UNCLAMP
     - 1
     - released
     - released
     - 0
     - 4
   * - 4
     - ON
     - 1
     - released
     - released
     - 1
     - until the request falls
   * - 5
     - STOP
     - 1
     - released
     - released
     - 0
     - 4
   * - 6
     - CLAMP
     - 1
     - engaged
     - released
     - 0
     - 1
   * - 7
     - ISOLATE
     - 1
     - engaged
     - asserted
     - 0
     - 1

Power-up follows a write of 1 to ``PWR_CTRL``. Counted in ``clk_hk``
cycles from the edge that raises ``pwr_sw_en`` (one cycle after the edge
that took the write), the group reset request falls after ``PWR_RAMP``
cycles, the clamps release 4 cycles later and the up flag rises 4 cycles
after that. The groups leave reset two ``clk_core`` edges after the request
falls, long before the clamps release. clk_core sees the up flag two to
three ``clk_core`` cycles after it rises, so at least 4 ``clk_hk`` cycles
(200 ns) after the clamps released. The channel enables follow one
``clk_core`` cycle later.

Power-down follows a write of 0. The up flag falls at the first ``clk_hk``
edge after the edge that took the write. Counted from the fall of the up
flag, the clamps engage after 4 cycles, the group reset is asserted after
5 and ``pwr_sw_en`` falls after 6. clk_core sees the flag fall within three
``clk_core`` cycles (19 ns), which is at least 181 ns before the clamps
engage, and the channel enables fall in the next cycle. While a group's
synchronized flag is low, hit merge writes none of its records into the
merge buffer and counts each record it offers and each lost-hit pulse as a
lost hit, and raw collection closes the group's blocks as empty flagged
blocks, so no value that a clamp cuts reaches a frame.

These margins hold while the ``clk_hk`` period is longer than three
``clk_core`` periods.

.. list-table:: Power-step events measured by the unit bench (PWR_RAMP = 12)
   :header-rows: 1

   * - event
     - ``clk_hk`` cycles after ``pwr_sw_en`` rises
   * - group reset request falls
     - 12
   * - clamps release
     - 16
   * - up flag rises
     - 20

Test mode
---------

In ``test_mode`` the reset synchronizers pass their reset input straight
through, the clock gates are open, the clamps are transparent,
``pwr_sw_en`` is held high and the sequencer's group reset request is
ignored, so the group reset follows ``rst_core_n`` alone. Shifting the
sequencer's flops in the clk_hk chain therefore changes neither the supply
nor any reset. Each group's six scan chains run from ``test_scan_in`` bits
6g to 6g + 5 through the group and its clamp to the same bits of
``test_scan_out``. The top's own five chains (bits 24 to 28) are stitched
after synthesis, and their outputs are tied low in the RTL.

Memory BIST
-----------

``test_mbist`` is read only by a ``sync_2ff`` on ``clk_core``, whose output
is BIST mode. BIST mode selects the BIST ports of the hit buffer's
memories in the same cycle in which it stops their functional reads and
drops the reads in flight. It is registered once more above the groups and
once at each group's ``bist_en`` pin, and that flop selects the BIST ports
of the group's memories and fails the functional reads that meet them
(section Channel group, BIST). No functional read is therefore taken as
valid in a cycle in which its memory belongs to the BIST port. On entry the
controller
holds every pass flag at 1 with ``bist_clear`` for 4 cycles and then runs
March C- on all memories of one geometry at once.

.. list-table:: March C- elements
   :header-rows: 1

   * - element
     - address order
     - operations
   * - 0
     - up
     - w0
   * - 1
     - up
     - r0, w1
   * - 2
     - up
     - r1, w0
   * - 3
     - down
     - r0, w1
   * - 4
     - down
     - r1, w0
   * - 5
     - up
     - r0

.. list-table:: Phases
   :header-rows: 1

   * - phase
     - memories
     - ``bist_geom``
     - ``bist_port``
     - addresses
     - operations
   * - 1
     - 8 template memories (64x64)
     - 0
     - 0
     - 64
     - 640
   * - 2
     - 4 ring buffers and 2 hit-buffer memories (256x32), port A
     - 1
     - 0
     - 256
     - 2,560
   * - 3
     - the same, port B
     - 1
     - 1
     - 256
     - 2,560

One operation is broadcast in each cycle on ``bist_op``, ``bist_addr`` and
``bist_data`` (the data background, the same in every bit). Between phases
2 and 3 one idle cycle is inserted with ``bist_port`` still 0, because the
two-port wrapper selects its BIST read data by ``bist_port`` and the last
port A read must be captured before the port changes. A read expects
every bit equal to ``bist_data`` of the same operation. Each group compares
its own memories and clears the pass flag of a memory that differs. The
hit buffer registers the operation beside its two memories, takes their
read data into flops at the macro pins and registers the compare of each
memory there, so the controller receives one mismatch bit per memory four
cycles after the operation left its flops and clears that memory's pass
flag. After
the last operation it waits 16 cycles for the last comparison to pass the
stage that drives the groups, the group pipeline, the clamps, the flops
above the group and its own input flops, which takes 9 cycles. It then stores
the 14 flags
in ``BIST_PASS``, sets ``test_mbist_done`` and sets ``test_mbist_fail``
unless every flag is 1. The results stay until the next entry or
``rst_core_n``.

A run has a fixed length. Counting the ``clk_core`` edge at which
``test_mbist`` is first sampled high as the first, ``test_mbist_done``
rises at edge 5,784 (36.15 us).

.. list-table:: BIST run length
   :header-rows: 1

   * - step
     - ``clk_core`` edges
   * - synchronizer
     - 2
   * - entry from IDLE
     - 1
   * - clear
     - 4
   * - operations
     - 5,760
   * - idle cycle between ports A and B
     - 1
   * - drain
     - 16
   * - total
     - 5,784

The pass flags are active high, so a group that is off reads failing
through its clamps, and BIST needs the groups powered. ``TPL_VALID`` is
held at 0 for as long as BIST mode lasts, because the templates hold March
data afterwards. The hit buffer empties when BIST mode ends. Leaving BIST
mode before the end stops the run, and ``test_mbist_done`` stays low.

Restart rule: ``test_mbist`` may rise again in any cycle after it was low
for at least one ``clk_core`` cycle, and the new run's result
(``test_mbist_done``, ``test_mbist_fail`` and ``BIST_PASS``) depends only on
the new run and the memories. Through the synchronizer, a run ends at the
third ``clk_core`` edge after ``test_mbist`` falls, and a run that sets
``test_mbist_done`` at one of these edges has finished and reports, even
when ``test_mbist`` has risen again. The results of the last run stay until
the fourth edge after ``test_mbist`` rises, where they clear, and the new
run reports one run length after the rise. Reads of a run that was left
are still in flight when the next run starts: the last one reaches the hit
buffer's pass flags 5 cycles after the controller issued it, and a group's
at the same edge as a clear sent 4 cycles after it. The clear starts 2
cycles after the last operation at the earliest and lasts 4 cycles, so no
such read reaches the new run's flags.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write to ``TPL_VALID`` in a cycle with a hardware clear (group reset
       request or BIST mode)
     - the clear wins, and the write has no effect while the clear lasts
   * - write of 1 to ``CTRL`` bit 1 in a cycle with a counter increment
     - each counter takes that cycle's count, so the count is kept and the
       counter counts from that cycle on
   * - write to a counter, ``STATUS``, ``BIST_PASS``, ``ID`` or ``REVISION``
     - no effect
   * - read of a counter or status in the cycle it changes
     - the value before the change
   * - second write to ``TPL_DATA_HIGH`` while a template write is pending
     - acknowledged after the pending write completes, then performed as
       a new template write
   * - write to ``TPL_ADDR`` or ``TPL_DATA_LOW`` while a template write is
       pending
     - acknowledged after the pending write completes
   * - any register access during ``rst_hk_n``
     - not taken, and ``reg_ack`` stays low. A request still high when the
       port leaves reset is taken as a new one
   * - hk register access during ``rst_core_n``
     - performed normally
   * - core register access started during ``rst_core_n``
     - waits, and is acknowledged after the release with post-reset values
   * - core access in progress when ``rst_core_n`` asserts
     - performed again after the release, and acknowledged once. An access
       whose acknowledge was raised just before the reset may be
       acknowledged during it, and a write then leaves the register at its
       reset value or at the written value
   * - core access in progress when ``rst_hk_n`` asserts
     - the core side completes it without an acknowledge. A write may or
       may not have taken effect
   * - write to ``PWR_CTRL`` or ``PWR_RAMP`` in the cycle ``rst_hk_n``
       asserts
     - each bit keeps its old value or takes the new one
   * - write to ``PWR_CTRL`` during a power step
     - stored, and acted on when the sequencer reaches OFF or ON
   * - write to ``PWR_RAMP`` in RAMP
     - stored, and used from the next power-up
   * - template write in OFF, RAMP or ISOLATE (group reset requested)
     - acknowledged at once, and no template is written
   * - template write in STOP
     - completed by the still-running group
   * - template write in CLAMP, RELEASE or UNCLAMP
     - waits for the clamps (CLAMP then moves on to ISOLATE and cancels it,
       and whether the word reached the memory is free, UNCLAMP completes
       it)
   * - channel register write in any power state
     - stored, and the enable reaches the strip only while the groups are up
   * - template write in BIST mode
     - stored in the register without a template write
   * - register access in BIST mode
     - performed normally
   * - ``rst_core_n`` in BIST mode
     - the run starts again after the release if ``test_mbist`` is still
       high

Unit bench
----------

``make unit-control`` runs the bench in tests/unit/control on the four
units above with stand-ins for the groups (three runs: ``handshake``,
``power``, ``bist``). It checks the register map, the latencies above, each
reset alone at its minimum length in every ``clk_hk`` cycle of a core
write and a core read, an access in the first cycle after each reset, both
resets together, every power step time and its order against clk_core,
template writes against a busy group and against power-down, test mode,
and March C- operation by operation against the reference order, with
good memories, a failing bit in a group memory and in a hit-buffer
memory, and the groups off. Two reset cases are not covered by a test that
can fail: the reset value 1 of the clk_hk acknowledge synchronizer has no
effect while the hk reset synchronizer is in use, and the
``PWR_CTRL`` write cut by ``rst_hk_n`` is not simulated.
