Noatak-FEX interface
====================

``noatak_fex`` meets the chip at the ports below: ADC samples and triggers
come in on ``clk_core``, hit frames and raw blocks leave on a valid/ready
link, and a four-phase register port on ``clk_hk`` sets it up. Each of its
four partitions ``fex_group`` meets the top at the partition ports. The
time base is the 16-bit time stamp, a free-running count of ``clk_core``
cycles that starts at 0 when ``rst_core_n`` is released. The time stamp is
0 in the ``clk_core`` cycle that follows the second edge after
``rst_core_n`` rises, and 1 in the next. The time of a sample is the time
stamp of the cycle in which it stands on ``adc_data``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - 160 MHz sample clock from the ADC bank
   * - ``clk_hk``
     - in
     - 1
     -
     - 20 MHz housekeeping clock, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - reset of the ``clk_core`` domain, active low
   * - ``rst_hk_n``
     - in
     - 1
     - async
     - reset of the ``clk_hk`` domain, active low
   * - ``adc_data``
     - in
     - 96
     - clk_core
     - 8 samples, channel c in bits 12c+11 to 12c, unsigned
   * - ``trig_valid``
     - in
     - 1
     - clk_core
     - trigger strobe, one cycle per trigger
   * - ``trig_time``
     - in
     - 16
     - clk_core
     - trigger time T, qualified by ``trig_valid``
   * - ``ro_data``
     - out
     - 32
     - clk_core
     - link word
   * - ``ro_valid``
     - out
     - 1
     - clk_core
     - ``ro_data`` holds a word
   * - ``ro_last``
     - out
     - 1
     - clk_core
     - the word ends a hit frame or a raw block
   * - ``ro_ready``
     - in
     - 1
     - clk_core
     - the receiver takes the word in a cycle with ``ro_valid`` and ``ro_ready`` high
   * - ``reg_req``
     - in
     - 1
     - clk_hk
     - four-phase request
   * - ``reg_write``
     - in
     - 1
     - clk_hk
     - 1 for a write, held with ``reg_req``
   * - ``reg_addr``
     - in
     - 12
     - clk_hk
     - word address, held with ``reg_req``
   * - ``reg_wdata``
     - in
     - 32
     - clk_hk
     - write data, held with ``reg_req``
   * - ``reg_ack``
     - out
     - 1
     - clk_hk
     - four-phase acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - clk_hk
     - read data, valid while ``reg_ack`` is high after a read
   * - ``pwr_sw_en``
     - out
     - 1
     - clk_hk
     - enable of the off-chip VDD_SW load switch
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test mode
   * - ``test_scan_en``
     - in
     - 1
     - clk_core, clk_hk
     - scan shift enable
   * - ``test_mbist``
     - in
     - 1
     - async
     - memory BIST mode
   * - ``test_scan_in``
     - in
     - 29
     - clk_core, clk_hk
     - scan chain inputs
   * - ``test_scan_out``
     - out
     - 29
     - clk_core, clk_hk
     - scan chain outputs
   * - ``test_mbist_done``
     - out
     - 1
     - clk_core
     - memory BIST has finished
   * - ``test_mbist_fail``
     - out
     - 1
     - clk_core
     - a memory failed BIST

While ``rst_core_n`` is low, ``ro_valid``, ``test_mbist_done`` and
``test_mbist_fail`` are low. While ``rst_hk_n`` is low, ``reg_ack`` and
``reg_rdata`` are 0. While both are low, ``pwr_sw_en`` is low. Every
output leaves a flop, except ``pwr_sw_en``, which is the sequencer's flop
ORed with ``test_mode``, and ``test_scan_out``, which shows the last flop
of each chain, through the clamps for bits 23 to 0.

Samples and triggers
~~~~~~~~~~~~~~~~~~~~

``adc_data`` carries one sample of every channel in every ``clk_core``
cycle and is never stalled. A trigger is one cycle of ``trig_valid`` with
its time T on ``trig_time``. Triggers may come in consecutive cycles. A
trigger is accepted when ``CTRL`` bit 0 (run) is set and the trigger FIFO
of 8 entries has room, and it is numbered by the count of accepted
triggers. The search holds the head trigger while it waits to become due,
so up to 9 accepted triggers wait for their search. Otherwise it is dropped
and counted in ``DROPPED_TRIGGERS`` and in the next trailer sent. The count
is taken when the framer takes the trailer from the item queue, and a later
drop goes into the next trailer.

The hit window of trigger T is [T - pre, T + post) modulo 2^16, with pre
and post from ``TRIG_WINDOW``. Its frame is searched once the time stamp
has passed T + post + 128, when every hit of the window has been written
into the hit buffer, and the hub keeps the last 255 hits. Each raw block
holds W samples of one ring buffer, starting at S = T - raw pre, with raw
pre, W and the ring buffer mask from ``RAW_CONFIG``. A block is whole when
its request reaches the partition by cycle S + 255, since a ring buffer
keeps 256 samples, and it is marked cut otherwise. The envelope of trigger
latency and spacing in which no block is cut is given in the
specification's section Raw blocks.

Readout link
~~~~~~~~~~~~

The block offers a word on ``ro_data`` with ``ro_valid``, and the word
moves in a cycle in which ``ro_valid`` and ``ro_ready`` are both high.
While ``ro_ready`` is low the word and ``ro_last`` are held. The link
moves one word a cycle as long as ``ro_ready`` stays high, also in the
first cycle after it returns. Hit frames leave in trigger order. A raw
block, once complete, takes the link at the next record boundary, that is
between any two words of a frame except the two words of one record, and
is sent whole. ``ro_last`` marks the trailer of every frame and the last
word of every raw block.

Register port
~~~~~~~~~~~~~

The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds them until ``reg_ack`` rises. The port raises
``reg_ack`` when the access is done, with ``reg_rdata`` valid for a read.
The master then lowers ``reg_req``, and the port lowers ``reg_ack`` on the
next edge that sees it low. ``reg_rdata`` keeps the data of the last read.
A request is taken on a ``clk_hk`` edge at which ``reg_req`` is high and
``reg_ack`` low and the previous core access has finished. Addresses 0xF00
to 0xFFF are served in ``clk_hk``, and every other address crosses to
``clk_core``.

Edge n is the ``clk_hk`` edge at which the master first samples the event,
counted from the edge that takes the request. ``reg_ack`` falls at the
first edge that sees ``reg_req`` low. After ``rst_hk_n``, edge 0 is the
second edge after its rise.

.. list-table:: Handshake at 20 and 160 MHz, in ``clk_hk`` edges
   :header-rows: 1

   * - event
     - edge
   * - ``reg_req`` first seen high, request taken
     - 0
   * - ``reg_ack`` high, housekeeping register
     - 1
   * - ``reg_ack`` high, core register
     - 4
   * - ``reg_ack`` low
     - first edge that sees ``reg_req`` low
   * - next core request taken
     - 2 to 3 edges after ``reg_ack`` falls
   * - first core read after ``rst_hk_n`` rises, acknowledged
     - 7

A core read and a core write whose requests are taken on ``clk_hk`` edges
at the same phase of ``clk_core`` are performed in the same ``clk_core``
cycle after that edge, and a read returns the register as it stood before
the cycle in which it is performed.

A write to ``TPL_ADDR``, ``TPL_DATA_LOW`` or ``TPL_DATA_HIGH`` waits while
a template write is pending and is acknowledged after it. A core access is
not acknowledged while ``clk_core`` is stopped or in reset, except one whose
acknowledge was raised just before ``rst_core_n`` asserted, which may be
acknowledged during the reset.

Power and test ports
~~~~~~~~~~~~~~~~~~~~

``pwr_sw_en`` closes the off-chip load switch of VDD_SW while high. The
power sequence, and the procedures of scan test and memory BIST, are given
in "Noatak-FEX integration notes". ``test_mode`` holds ``pwr_sw_en`` high,
opens every clock gate, makes the clamps transparent and passes the resets
straight to the flops. ``test_mbist`` is synchronized to ``clk_core``, and
its synchronized level selects the BIST ports of every SRAM and starts the
BIST controller. ``test_mbist_done`` rises when a run has
finished, and ``test_mbist_fail`` is then high when a memory failed.

``test_mbist`` may rise again in any cycle after it was low for at least one
``clk_core`` cycle, and the new run's ``test_mbist_done``,
``test_mbist_fail`` and ``BIST_PASS`` depend only on the new run and the
memories. A run ends at the third ``clk_core`` edge after ``test_mbist``
falls, and one that finishes by then still reports, even when
``test_mbist`` has risen again; the results of the last run clear at the
fourth edge after ``test_mbist`` rises.

Link words
----------

Every word carries its type in bits 31 and 30.

.. list-table::
   :header-rows: 1

   * - bits 31:30
     - type
   * - 00
     - control word, kind in bits 29:28
   * - 01
     - hit record, high word
   * - 10
     - hit record, low word
   * - 11
     - raw word

.. list-table:: Hit record
   :header-rows: 1

   * - word
     - bits
     - field
   * - high
     - 29:26
     - channel c = group x STRIPS + strip (0 to 7)
   * - high
     - 25:10
     - coarse time
   * - high
     - 9:4
     - fine time, in 1/64 sample
   * - high
     - 3
     - saturated
   * - high
     - 2
     - third template (found while three templates were active, not subtracted)
   * - high
     - 1
     - window truncated
   * - high
     - 0
     - template not valid
   * - low
     - 29:14
     - charge, short float
   * - low
     - 13:2
     - amplitude
   * - low
     - 1
     - earlier neighbour inside the template span
   * - low
     - 0
     - later neighbour inside the template span

.. list-table:: Control words
   :header-rows: 1

   * - kind (29:28)
     - word
     - fields
   * - 00
     - hit frame header
     - 27:20 trigger number, 15:0 trigger time T
   * - 01
     - hit frame trailer
     - 27:20 trigger number, 19 incomplete, 18:11 dropped triggers since the previous trailer (saturating), 8:0 record count
   * - 10
     - raw block header
     - 27:20 trigger number, 19:17 ring buffer (0 to 3), 16 cut short, 15:0 time of the first sample

The trigger number counts accepted triggers modulo 256 from 0 after reset.

.. list-table:: Raw word
   :header-rows: 1

   * - bits
     - field
   * - 29:27
     - flags of the even strip of the ring buffer (29 enabled, 28 over threshold, 27 saturated)
   * - 26:15
     - sample of the even strip
   * - 14:12
     - flags of the odd strip (14 enabled, 13 over threshold, 12 saturated)
   * - 11:0
     - sample of the odd strip

With ``STRIPS`` = 2 each group has one ring buffer (``RINGS`` = 1). Ring
buffer r (0 to 3) is ring r mod ``RINGS`` of group r / ``RINGS`` and holds
strips 0 and 1 of group r, that is channels 2r and 2r + 1.

Registers
---------

Addresses are word addresses on ``reg_addr``. Reading an unmapped address
gives 0 and writing one has no effect. Fields not listed read 0.

.. list-table:: Housekeeping registers (clk_hk)
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0xF00
     - PWR_CTRL
     - RW
     - 0 power-up request
   * - 0xF01
     - PWR_RAMP
     - RW
     - 15:0 ramp wait in clk_hk cycles, reset value 200
   * - 0xF02
     - PWR_STATUS
     - RO
     - 2:0 sequencer state, 3 switch enable, 4 clamps engaged, 5 group reset requested, bits 5:3 as the sequencer sets them, before ``test_mode`` overrides them

.. list-table:: Core registers (clk_core)
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - 31:0 0x4E464558
   * - 0x001
     - CTRL
     - RW
     - 0 run (triggers accepted and hits written), 1 clear counters (write 1, reads 0)
   * - 0x002
     - STATUS
     - RO
     - 0 groups up, 1 template write busy, 2 BIST done, 3 BIST failed
   * - 0x003
     - TRIG_WINDOW
     - RW
     - 8:0 pre, 25:16 post (pre + post above 512 is treated as post = 512 - pre)
   * - 0x004
     - RAW_CONFIG
     - RW
     - 7:0 raw pre, 12:8 length W (values above 16 act as 16), 19:16 ring buffer mask, bit 16 + r for ring buffer r (bits 23:20 read 0 and are ignored)
   * - 0x005
     - TPL_ADDR
     - RW
     - 5:0 word, 6 strip, 9:8 group (bit 7 reads 0 and is ignored)
   * - 0x006
     - TPL_DATA_LOW
     - RW
     - 31:0 template word bits 31:0
   * - 0x007
     - TPL_DATA_HIGH
     - RW
     - 31:0 template word bits 63:32; a write starts the template write
   * - 0x008
     - TPL_VALID
     - RW
     - 7:0 template valid, bit c for channel c
   * - 0x009
     - LOST_HITS
     - RO
     - hits dropped by the merges, saturating
   * - 0x00A
     - DROPPED_TRIGGERS
     - RO
     - triggers dropped with the trigger FIFO full, saturating
   * - 0x00B
     - HITS_WRITTEN
     - RO
     - records written to the hit buffer, saturating
   * - 0x00C
     - TRIGGERS
     - RO
     - triggers accepted, saturating
   * - 0x00D
     - BIST_PASS
     - RO
     - 3g + 2 to 3g for group g (templates of strips 0 and 1 in 3g and 3g + 1, its ring buffer in 3g + 2), 12 and 13 hit buffer (bits 31 to 0, then 63 to 32)
   * - 0x00E
     - REVISION
     - RO
     - 15:8 major release, 7:0 minor release (0x00000200 in release 2.0)
   * - 0x100 + 4c
     - CH_BASELINE
     - RW
     - 11:0 pedestal, 14:12 baseline shift, 27:16 baseline threshold
   * - 0x101 + 4c
     - CH_HOLD
     - RW
     - 5:0 hold-off, 25:16 freeze limit, 31 enable
   * - 0x102 + 4c
     - CH_PEAK
     - RW
     - 11:0 peak threshold, 23:16 pole-zero k in 1/256
   * - 0x103 + 4c
     - CH_FEATURE
     - RW
     - 3:0 charge pre, 13:8 charge post, 19:16 constant fraction in 1/16

The channel registers exist for c = 0 to 7 (0x100 to 0x11F). Every register
resets to 0 unless stated.

``PWR_CTRL`` and ``PWR_RAMP`` reset only while ``rst_core_n`` and
``rst_hk_n`` are low together, and ``PWR_STATUS`` follows the sequencer.
The core registers reset with ``rst_core_n``. ``ID`` and ``REVISION``
hold constants that do not depend on reset. ``TPL_VALID`` is also held
at 0 while the group reset is requested and while BIST mode lasts. Write
``TRIG_WINDOW`` and ``RAW_CONFIG`` only while no accepted trigger waits for
its frame or raw blocks.

A write of 1 to ``CTRL`` bit 1 clears the four counters ``LOST_HITS``,
``DROPPED_TRIGGERS``, ``HITS_WRITTEN`` and ``TRIGGERS``. In the
``clk_core`` cycle in which the write is performed, each counter is loaded
with the count of that cycle alone. ``TRIGGERS`` then reads 1 if a trigger
was accepted in that cycle and 0 otherwise, ``DROPPED_TRIGGERS`` 1 if a
trigger was dropped, ``HITS_WRITTEN`` 1 if a record was written to the hit
buffer, and ``LOST_HITS`` the number of hits that the merges dropped in
that cycle. From the next cycle on the counters count as before. Each
counter therefore holds the events of the clear's cycle and of every later
cycle, and ``TRIGGERS`` equals the number of hit frames of the triggers
accepted since the clear, one accepted in the clear's cycle included. The
register port is asynchronous to ``clk_core``, so software cannot choose
the cycle in which the write is performed, and the rule holds for every
such write, also for a write of 0x3 to ``CTRL`` that sets run and clears
the counters at once. In release 1.1 the clear set each counter to 0 in
that cycle, and the events of that cycle were not counted.

``ID`` reads the same in every release of the block, and ``REVISION``
tells software which release it talks to. It is read like ``ID``, with
the same timing.

.. list-table:: Sequencer states in ``PWR_STATUS`` bits 2:0
   :header-rows: 1

   * - code
     - state
     - ``pwr_sw_en``
     - clamps
     - group reset
   * - 0
     - OFF
     - 0
     - engaged
     - asserted
   * - 1
     - RAMP
     - 1
     - engaged
     - asserted
   * - 2
     - RELEASE
     - 1
     - engaged
     - released
   * - 3
     - UNCLAMP
     - 1
     - released
     - released
   * - 4
     - ON
     - 1
     - released
     - released
   * - 5
     - STOP
     - 1
     - released
     - released
   * - 6
     - CLAMP
     - 1
     - engaged
     - released
   * - 7
     - ISOLATE
     - 1
     - engaged
     - asserted

Template words
~~~~~~~~~~~~~~

A write to ``TPL_DATA_HIGH`` writes one 64-bit word into the template
memory of channel 2g + s, with g in ``TPL_ADDR`` bits 9:8 and s in bit 6,
at the word in bits 5:0. Bits 31:0 of the word come from ``TPL_DATA_LOW``
and bits 63:32 from ``TPL_DATA_HIGH``. Word ph x 16 + m / 4 holds taps m
to m + 3 of phase ph (0 to 3), tap m + i as a signed 16-bit value in bits
16i + 15 to 16i. A tap of 16384 stands for the peak sample's value. The
write reaches the memory only while the partitions are up, and software
clears the channel's ``TPL_VALID`` bit before it rewrites a template in
use.

Partition ports
---------------

``fex_group`` is placed four times, and every port runs on ``clk_core``.
Its inputs other than ``adc_data`` and the test inputs are driven from
flops in the top, and ``adc_data`` comes from the top's ports through port
buffers. Its outputs leave from flops and pass the clamps to flops in the
top. ``STRIPS`` = 2 and ``RINGS`` = 1.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk_core``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - group reset, asserted asynchronously, released in step with
       ``clk_core``
   * - ``adc_data``
     - in
     - 24
     - the group's samples, strip s in bits 12s + 11 to 12s
   * - ``ts_time``
     - in
     - 16
     - time of the sample on ``adc_data`` in the same cycle
   * - ``cfg_strip``
     - in
     - 158
     - static configuration, ``strip_cfg_t`` of strip s in bits 79s + 78
       to 79s
   * - ``tpl_req``
     - in
     - 1
     - template write request, held until ``tpl_ack`` has been seen
   * - ``tpl_strip``, ``tpl_addr``, ``tpl_data``
     - in
     - 2, 6, 64
     - strip, word and data of the template write, read only while
       ``tpl_req`` is high
   * - ``tpl_ack``
     - out
     - 1
     - one-cycle pulse when the write is done
   * - ``raw_req_valid``
     - in
     - 1
     - raw window request, taken in a cycle with ``raw_req_ready`` high
   * - ``raw_req_ring``, ``raw_req_time``, ``raw_req_len``
     - in
     - 1, 16, 5
     - ring buffer (ignored with one ring buffer), time S of the first
       sample and length W of the request, read only with
       ``raw_req_valid``
   * - ``raw_req_ready``
     - out
     - 1
     - the raw port is idle
   * - ``raw_word_valid``, ``raw_word_data``, ``raw_word_ok``,
       ``raw_word_last``
     - out
     - 1, 30, 1, 1
     - one word of the window a cycle in time order, with its check and
       the last-word flag
   * - ``hit_valid``, ``hit_data``
     - out
     - 1, 58
     - merged hit records (``group_hit_t``), at most one a cycle, without
       back-pressure
   * - ``hit_lost``
     - out
     - 1
     - one-cycle pulse for each hit dropped in the group
   * - ``bist_en``
     - in
     - 1
     - BIST mode, registered at the pin and then to the BIST enable of
       every SRAM
   * - ``bist_geom``, ``bist_port``, ``bist_op``, ``bist_addr``,
       ``bist_data``, ``bist_clear``
     - in
     - 1, 1, 2, 8, 1, 1
     - broadcast BIST operation
   * - ``bist_pass``
     - out
     - 3
     - pass flags, active high, template of strip 0 in bit 0, of strip 1
       in bit 1, ring buffer in bit 2
   * - ``test_mode``, ``test_scan_en``
     - in
     - 1, 1
     - scan test mode and shift enable
   * - ``test_scan_in``, ``test_scan_out``
     - in, out
     - 6, 6
     - scan chains

``raw_word_data`` has the layout of bits 29:0 of the raw link word.
``tpl_strip`` values 2 and 3 address no strip and are never acknowledged,
and the top never sends them. ``bist_op`` is 0 for idle, 1 for a write and
2 for a read, and 3 does nothing. ``bist_geom`` 0 selects the template
memories, addressed by ``bist_addr[5:0]``, and 1 the ring buffer on the
port that ``bist_port`` names (0 for A, 1 for B). ``bist_data`` is the data
background, written to and expected in every bit. ``bist_clear`` sets
every pass flag, and a read that differs in any bit clears the memory's
flag.

.. list-table:: ``strip_cfg_t``, fields from the most significant bit
   :header-rows: 1

   * - bits
     - field
     - register
   * - 78
     - ``enable``, the register bit while the groups are up
     - ``CH_HOLD`` bit 31
   * - 77
     - ``template_valid``
     - ``TPL_VALID``
   * - 76:65
     - ``pedestal``
     - ``CH_BASELINE`` 11:0
   * - 64:62
     - ``baseline_shift``
     - ``CH_BASELINE`` 14:12
   * - 61:50
     - ``baseline_threshold``
     - ``CH_BASELINE`` 27:16
   * - 49:44
     - ``holdoff``
     - ``CH_HOLD`` 5:0
   * - 43:34
     - ``freeze_limit``
     - ``CH_HOLD`` 25:16
   * - 33:26
     - ``pz_k``
     - ``CH_PEAK`` 23:16
   * - 25:14
     - ``peak_threshold``
     - ``CH_PEAK`` 11:0
   * - 13:10
     - ``charge_pre``
     - ``CH_FEATURE`` 3:0
   * - 9:4
     - ``charge_post``
     - ``CH_FEATURE`` 13:8
   * - 3:0
     - ``cf_fraction``
     - ``CH_FEATURE`` 19:16

.. list-table:: ``group_hit_t``
   :header-rows: 1

   * - bits
     - field
   * - 57:56
     - strip
   * - 55:40
     - coarse time
   * - 39:34
     - fine time
   * - 33:18
     - charge
   * - 17:6
     - amplitude
   * - 5
     - earlier neighbour inside the template span
   * - 4
     - later neighbour inside the template span
   * - 3
     - saturated
   * - 2
     - third template
   * - 1
     - window truncated
   * - 0
     - template not valid

The top adds the group number to the strip to form the channel of the
link's hit record, whose other fields keep the meaning given in section
Link words.

Partition timing
~~~~~~~~~~~~~~~~

A request or operation is taken in cycle n when it stands on the ports in
cycle n and is registered at the edge that ends it. ``adc_data``,
``ts_time``, the template inputs and every BIST input are registered once
at the pins, and ``cfg_strip`` goes to the strips
unregistered.

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - raw request taken
     - n
   * - ``raw_req_ready`` low
     - n + 1 to n + W
   * - word i (time S + i) on ``raw_word_valid`` and ``raw_word_data``
     - n + 4 + i
   * - last word, with ``raw_word_last``
     - n + W + 3
   * - template write taken
     - n
   * - ``tpl_ack``
     - at most n + 13, one cycle after the strip's acknowledge, which
       comes at most 11 cycles after the request reaches it in n + 1
   * - BIST operation taken
     - k
   * - operation applied at the SRAMs
     - k + 2
   * - ``bist_pass`` shows the compare of a read
     - k + 6
   * - ``bist_pass`` all 1 after ``bist_clear``
     - k + 2

A raw request with W = 0 is taken and returns nothing, and a length above
16 is read as 16. A word is returned with ``raw_word_ok`` high only when it
is at most 253 cycles older than the newest sample written and was written
since the last group reset or BIST. A failing word comes with data 0, and
every later word of the same request fails as well. A new template request
must follow a cycle with ``tpl_req`` low.

While ``rst_n`` is low, ``raw_req_ready``, ``raw_word_valid``,
``tpl_ack``, ``hit_valid``, ``hit_lost`` and every pass flag are low.
``raw_req_ready`` rises in the first cycle after the reset, and the strips
leave reset two cycles after the group.

Where requests meet
-------------------

The outcomes below hold whenever two requests meet on one register, one
memory address or one port in the same cycle or the same step.

.. list-table:: Registers
   :header-rows: 1

   * - case
     - outcome
   * - write to ``TPL_VALID`` while the group reset is requested or BIST
       mode lasts
     - the clear wins, and the write has no effect while it lasts
   * - write of 1 to ``CTRL`` bit 1 in a cycle in which a counter counts
     - the counter takes that cycle's count, so the count is kept and
       the counter counts from that cycle on
   * - write to a counter, ``STATUS``, ``BIST_PASS``, ``ID``,
       ``REVISION`` or ``PWR_STATUS``
     - acknowledged, no effect
   * - read of a counter or status in the cycle in which it changes
     - the value before the change
   * - write to ``TPL_DATA_HIGH`` while a template write is pending
     - acknowledged after the pending write completes, then performed as
       a new template write
   * - write to ``TPL_ADDR`` or ``TPL_DATA_LOW`` while a template write is
       pending
     - acknowledged after the pending write completes
   * - template write in OFF, RAMP or ISOLATE (group reset requested)
     - acknowledged at once, and no template is written
   * - template write in STOP
     - completed by the still-running group
   * - template write in CLAMP, RELEASE or UNCLAMP
     - waits for the clamps. CLAMP moves on to ISOLATE and cancels it,
       and whether the word reached the memory is free. UNCLAMP completes
       it
   * - template write in BIST mode
     - stored in the registers, and no template is written
   * - channel register write in any power state
     - stored, and the enable reaches the strip only while the groups are
       up
   * - write to ``PWR_CTRL`` during a power step
     - stored, and acted on when the sequencer reaches OFF or ON
   * - write to ``PWR_RAMP`` in RAMP
     - stored, and used from the next power-up
   * - any access during ``rst_hk_n``
     - not taken, and ``reg_ack`` stays low. A request still high when the
       port leaves reset is taken as a new one
   * - housekeeping register access during ``rst_core_n``
     - performed normally
   * - core register access begun during ``rst_core_n``
     - waits, and is acknowledged after the release with values after
       reset
   * - core access under way when ``rst_core_n`` asserts
     - performed again after the release and acknowledged once. A read
       returns the value before the reset or the reset value. An access
       whose acknowledge was raised just before the reset may be
       acknowledged during it, and a write then leaves the register at its
       reset value or at the written value
   * - core access under way when ``rst_hk_n`` asserts
     - completed on the core side without an acknowledge, so a write may
       or may not have taken effect
   * - write to ``PWR_CTRL`` or ``PWR_RAMP`` in the cycle in which
       ``rst_hk_n`` asserts
     - each bit keeps its old value or takes the new one
   * - register access in BIST mode
     - performed normally
   * - ``rst_core_n`` in BIST mode
     - the run starts again after the release while ``test_mbist`` is
       still high

.. list-table:: Triggers, hit buffer and link
   :header-rows: 1

   * - case
     - outcome
   * - trigger with the FIFO full or ``CTRL`` run low
     - dropped, counted in ``DROPPED_TRIGGERS`` and in the next trailer sent
   * - one hit inside two triggers' windows
     - the hit appears in both frames
   * - raw block and hit frame ready together
     - the raw block goes first, at the next record boundary
   * - search read and write of one hit-buffer address
     - cannot happen. A read is granted only for an entry between the
       tail and the head, and a freed address is written one cycle after
       its entry left at the earliest
   * - search read of an entry removed in the same cycle
     - granted, and the data is intact
   * - search read of an entry already removed
     - a miss. The search goes on from the tail, and the frame is flagged
       incomplete when a hit of its window may have been lost
   * - hit arriving with its group's queue full, or 128 cycles or more
       after its time
     - dropped and counted in ``LOST_HITS``
   * - BIST mode during a search
     - reads miss, the buffer empties, and the frame is flagged incomplete
   * - the groups' up flag falls during a raw block
     - the block closes as a header alone, marked cut, and the words
       already collected are dropped
   * - hit from a group whose up flag is low
     - dropped and counted in ``LOST_HITS``
   * - hit reaching the hit buffer while ``CTRL`` run is low
     - not written and not counted

.. list-table:: Partition ports
   :header-rows: 1

   * - case
     - outcome
   * - raw read and ring buffer write of one address
     - cannot happen. A word is read only when it is at most 253 cycles
       old, and a failing word is not read from the memory
   * - raw request during ``rst_n``
     - not taken, since ``raw_req_ready`` is low
   * - raw request while ``bist_en`` is high
     - taken, and every word read from the cycle after ``bist_en`` rises
       fails
   * - BIST operation and functional access of one memory
     - the BIST port has the memory from the cycle after ``bist_en`` rises
       to the cycle after it falls. A raw word read then fails and a
       template read is dropped. Ring buffer writes are lost, and words
       written before BIST fail afterwards
   * - template write and template read of one strip
     - ordered by the strip, which serves the reads of its active
       templates first and issues the write in the first cycle without a
       read
   * - strip record with its queue of two full
     - dropped, with one ``hit_lost`` pulse
   * - records dropped by both strips in one cycle
     - counted, and one ``hit_lost`` pulse leaves per cycle until all are
       out
