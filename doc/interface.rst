Noatak-FEX interface
====================

This manual gives every port and register of ``noatak_fex`` and of its
partition ``fex_group``, and the formats of the words that cross them. The
time base is the 16-bit time stamp, a free-running count of ``clk_core``
cycles that starts at 0 when ``rst_core_n`` is released. The time of a sample
is the time stamp of the cycle in which it stands on ``adc_data``.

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
     - static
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
     - flags of the even strip of the ring buffer (enabled, over threshold, saturated)
   * - 26:15
     - sample of the even strip
   * - 14:12
     - flags of the odd strip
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
     - 2:0 sequencer state, 3 ``pwr_sw_en``, 4 clamps engaged, 5 group reset requested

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

Partition ports
---------------

``fex_group`` is placed four times. Its inputs other than ``adc_data`` are
driven from flip-flops in the top, and ``adc_data`` comes from the top's ports
through port buffers. Its outputs leave from flip-flops and pass the clamps.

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
     - group reset, asynchronous assertion, released in step with ``clk_core``
   * - ``adc_data``
     - in
     - 24
     - the group's samples, strip s in bits 12s+11 to 12s
   * - ``ts_time``
     - in
     - 16
     - time of the sample on ``adc_data`` in the same cycle
   * - ``cfg_strip``
     - in
     - STRIPS x ``strip_cfg_t``
     - static configuration of each strip, strip s in the s-th field from bit 0
   * - ``tpl_req``, ``tpl_strip``, ``tpl_addr``, ``tpl_data``
     - in
     - 1, 2, 6, 64
     - template write request, held until ``tpl_ack``; strip, address and data are read only while ``tpl_req`` is high, and the top may change them while it is low
   * - ``tpl_ack``
     - out
     - 1
     - one-cycle pulse when the write is done
   * - ``raw_req_valid``, ``raw_req_ring``, ``raw_req_time``, ``raw_req_len``
     - in
     - 1, 1, 16, 5
     - raw window request, taken when ``raw_req_ready`` is high (``raw_req_ring`` is ignored with one ring buffer); ring, time and length are read only with ``raw_req_valid``, since the top loads one request word for all four groups
   * - ``raw_req_ready``
     - out
     - 1
     - the raw port is idle
   * - ``raw_word_valid``, ``raw_word_data``, ``raw_word_ok``, ``raw_word_last``
     - out
     - 1, 30, 1, 1
     - one word of the window a cycle, in time order, with its check
   * - ``hit_valid``, ``hit_data``
     - out
     - 1, ``group_hit_t``
     - merged hit records, at most one a cycle, no back-pressure
   * - ``hit_lost``
     - out
     - 1
     - one-cycle pulse for each hit dropped in the group
   * - ``bist_en``, ``bist_geom``, ``bist_port``, ``bist_op``, ``bist_addr``, ``bist_data``, ``bist_clear``
     - in
     - 1, 1, 1, 2, 8, 1, 1
     - broadcast BIST operation
   * - ``bist_pass``
     - out
     - 3
     - per-memory pass flags, active high (templates in bits 0 and 1, ring buffer in bit 2)
   * - ``test_mode``, ``test_scan_en``
     - in
     - 1, 1
     - scan test mode and shift enable
   * - ``test_scan_in``, ``test_scan_out``
     - in, out
     - 6, 6
     - scan chains
