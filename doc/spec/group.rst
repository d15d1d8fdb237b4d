Channel group
=============

The channel group ``fex_group`` is the partition that is placed four times.
It holds ``STRIPS`` strips, ``RINGS`` ring buffers that keep the strips' raw
samples, a raw port that reads a requested window back, a merge of the
strips' hit records into one stream and the BIST logic of its
``GROUP_MEMS`` memories. The design uses ``STRIPS`` = 2, so a group has two
strips, one ring buffer and three memories. Everything
runs on ``clk_core``. The ports are listed in "Noatak-FEX interface",
section Partition ports. This section gives the behaviour behind them.

Cycle n below is a cycle at the group's ports. A request or operation is
"taken in cycle n" when it stands on the ports in cycle n and is registered
at the clock edge that ends it.

.. list-table:: Units
   :header-rows: 1

   * - instance
     - module
     - function
     - memory
   * - ``strip[s].u_strip``, s = 0 to ``STRIPS`` - 1
     - ``fex_strip``
     - strip s takes ``adc_data`` bits 12s + 11 to 12s and the s-th
       ``strip_cfg_t`` of ``cfg_strip``
     - template, ``sram_1p_64x64``
   * - ``ring[r].u_ring``, r = 0 to ``RINGS`` - 1
     - ``ring_buffer``
     - raw samples of strips 2r and 2r + 1
     - ``sram_2p_256x32``
   * - ``u_raw_port``
     - ``group_raw_port``
     - reads a window of one ring buffer and checks every word
     -
   * - ``u_hit_merge``
     - ``group_hit_merge``
     - round-robin merge of the strip records
     -
   * - ``u_bist``
     - ``group_bist``
     - applies the broadcast BIST operation and compares read data
     -

Strips and ring buffers are built by generate loops from ``STRIPS`` and
``RINGS`` of the package, and the raw port, the merge and the BIST logic
follow the same parameters. With an odd ``STRIPS`` the last ring buffer has
no odd strip and stores zeros in its place. With one ring buffer the raw
port ignores ``raw_req_ring``.

Samples and time
----------------

``adc_data`` and ``ts_time`` are registered once at the group's inputs, so
the sample on ``adc_data`` in cycle n and its time reach every strip in
cycle n + 1. ``cfg_strip`` goes to the strips unregistered, because the top
drives it from its configuration registers.

Ring buffers
------------

Ring buffer r writes one word in every cycle through port A of its macro,
at address ``raw_time[7:0]`` of strip 0. The word holds the raw outputs of
strips 2r and 2r + 1 in the layout of the raw link word ("Noatak-FEX
interface", section Link words), with bits 31 and 30 written 0. Every strip
gives the same ``raw_time``, so strip 0's time stands for all of them.

Port B is read only by the raw port. Its data goes straight into 30 flops at
the macro pins. A second set of 32 flops takes the wrapper's BIST read data
for the compare, so the functional read has no multiplexer in front of its
flops.

With the strip's raw latency L (cycles from its ``sample`` input to its raw
outputs, 1 in section Strip), the sample on ``adc_data`` in cycle n is
written at the clock edge that ends cycle n + L + 1.

Raw port
--------

The raw port takes a request when ``raw_req_valid`` and ``raw_req_ready``
are both high. A request names the ring buffer, the time S of the first
sample and the length W. It returns W words, one a cycle in time order, each
with ``raw_word_ok``, and ``raw_word_last`` on the last.

.. list-table:: Raw request taken in cycle n
   :header-rows: 1

   * - event
     - cycle
   * - word i (time S + i) read at the macro
     - n + 1 + i
   * - word i on ``raw_word_valid``, ``raw_word_data``, ``raw_word_ok``
     - n + 4 + i
   * - ``raw_req_ready`` low
     - n + 1 to n + W
   * - last word, with ``raw_word_last``
     - n + W + 3

The latency from the request to its first word is therefore 4 cycles, and
the next request can be taken in cycle n + W + 1.

A request with W = 0 is taken and returns nothing, and ``raw_req_ready``
stays high. A length above 16 is read as 16.

Word check
~~~~~~~~~~

The ring buffer keeps 256 samples, so a word is read only if it is still in
the buffer and was written since the last group reset or BIST. The raw port
keeps two registers for this:

* w, the time of the newest word in the ring buffers, which is the word
  written at the clock edge before the read;
* the run count c. It is cleared by reset, while BIST mode is set and in
  every cycle in which ``raw_time`` of strip 0 is not w + 1. Otherwise it
  grows by one a cycle and stops at 254.

The word of time t is taken when BIST mode is clear and (w - t) mod 2^16 < c
at the cycle of its read. A word that fails is not read from the macro and
is returned with ``raw_word_ok`` low and data 0. Once a word has failed,
every later word of the same request fails too. The check catches the cases
below.

.. list-table::
   :header-rows: 1

   * - case
     - example
     - why it fails
   * - too old
     - t more than 253 cycles behind w
     - c stops at 254
   * - one buffer wrap too new
     - S = 1000 requested in the cycle with ``ts_time`` = 1300. Address 232
       then holds sample 1256, which the write address alone would accept.
     - w - t is 297
   * - not yet written
     - t later than w
     - w - t is a large number mod 2^16
   * - before writing began
     - t before the reset or the end of BIST. The macro still holds older
       samples or March data at that address.
     - w - t is at least c

The first word written after c is cleared does not count, because after a
reset the strip's ``raw_time`` holds its reset value for three cycles.

The limit of 254, two short of the buffer, keeps a read off the write
address. A word read at a clock edge has w - t at most 253. The words
written at that edge and at the next one have times w + 1 and w + 2, at
most 255 samples after t, so neither lands on its address. The next edge is
kept clear as well because the macro's clock leads the flops by 0.8 ns, and
that edge comes before the read data has been captured at the pins.

Words of one request are read one a cycle while the ring buffer is written
one a cycle, so every word of a request has the same age. In steady writing
a request taken in the cycle with ``ts_time`` = T is read in full when

  L + 1 <= T - S <= L + 254

that is 2 <= T - S <= 255 with the strip's L = 1. The request may
therefore be made as soon as its first sample has been written, and the
later words are written in time. Outside this window every word fails.

Hit merge
---------

Each strip has a queue of two records. A record is written into its strip's
queue in the cycle after its ``hit_valid`` strobe. One record a cycle leaves
on ``hit_valid`` and ``hit_data`` from flops, with the strip number added.
The merge serves the non-empty queues in round-robin order, starting with
the strip after the one served last, so a waiting queue is served at least
once in every ``STRIPS`` cycles. There is no back-pressure into the strips.

A record that finds its queue full (two records waiting) is dropped, and
``hit_lost`` pulses once for it. Drops of several strips in one cycle are
counted and leave as one pulse a cycle.

.. list-table:: Merge timing, strip strobe in cycle a
   :header-rows: 1

   * - case
     - ``hit_valid`` in cycle
   * - queue empty and the strip next in turn
     - a + 2
   * - one record ahead in the queue, every other queue busy
     - a + 1 + 2 x ``STRIPS`` at the latest (a + 5)

The worst case follows from the queue depth. The record ahead is served
within ``STRIPS`` cycles from cycle a + 1 and the record itself within
``STRIPS`` cycles after that, so it is granted by cycle a + 4 and leaves in
cycle a + 5. The bound holds at any rate of records, because a record that
would wait longer is dropped instead. The strip takes at most 82 cycles
from its peak sample to its strobe (section Strip, Records), and the input
register adds one, so a hit leaves the group at most 88 cycles after its
peak sample stood on ``adc_data``. That leaves 40 cycles of
``HIT_LATENCY`` (128) for the clamps, the top's flops and its merge.

Loss depends on the rate. The merge is sized for a strip rate of at most
one record per 2 cycles, well above the strip's average of one per 6
cycles, and for two records in adjacent cycles, which a strip gives when
two become ready together. A strip loses a record only when the record
finds two of its own still waiting. This cannot happen to a strip whose
records are at least ``STRIPS`` cycles apart, whatever the other strips do,
and an adjacent pair is held when the strip's record before it came
``STRIPS`` or more cycles earlier. Two strips at one record per 2 cycles
give one record a cycle, which the merge sends, so records are lost only
above the strip rate (the unit bench drives both strips in every cycle to
reach the drop path).

Template writes
---------------

``tpl_req``, ``tpl_strip``, ``tpl_addr`` and ``tpl_data`` are registered
once. The request goes to the strip that ``tpl_strip`` names, together with
the registered word address and data. The strip's one-cycle ``tpl_ack`` is
registered and leaves on ``tpl_ack`` one cycle later. The group takes the
request away from the strip in the cycle of the strip's acknowledge and
keeps it away until ``tpl_req`` has been low for a cycle, since the top
holds ``tpl_req`` until it sees ``tpl_ack``. A new request must therefore
follow a cycle with ``tpl_req`` low.

.. list-table:: Template write taken in cycle n
   :header-rows: 1

   * - event
     - cycle
   * - request at the strip
     - n + 1
   * - strip's ``tpl_ack``
     - k, as the strip's schedule allows (section Strip)
   * - ``tpl_ack``
     - k + 1

BIST
----

``bist_en`` is registered once at the group's pin. That flop is the group's
BIST mode. It drives the BIST enable of every macro, so BIST mode is set
from the cycle after ``bist_en`` rises to the cycle after it falls, and
while it is set the macros take only their BIST ports. A macro then ignores
a functional read and keeps its last word, so each functional reader judges
its read by the same flop: the raw port fails the word (section Word
check), and a strip drops a template read whose macro edge meets it
(section Strip, BIST). BIST mode also opens the strips' pulse clocks. The
other broadcast inputs (``bist_geom``, ``bist_port``, ``bist_op``,
``bist_addr``, ``bist_data`` and ``bist_clear``) are registered once at the
group's pins as well.
Every memory then takes the enable, port, write, address and background from
flops of its own, which are placed at its BIST pins, because one flop cannot
reach the pins of every macro in the column within a cycle. An operation is
therefore applied in the second cycle after it was taken.

.. list-table:: Operation applied
   :header-rows: 1

   * - ``bist_geom``
     - memories
     - address
     - data written and expected
   * - 0
     - the ``STRIPS`` template memories
     - ``bist_addr[5:0]``
     - every bit equal to ``bist_data``
   * - 1
     - the ``RINGS`` ring buffers, port A (``bist_port`` = 0) or port B
       (``bist_port`` = 1)
     - ``bist_addr``
     - every bit equal to ``bist_data``

``bist_op`` is IDLE, WRITE or READ. The value 3 does nothing. The read data
of every memory is registered at the macro pins (inside the strip for the
templates, in ``ring_buffer`` for the ring buffers). ``group_bist``
compares it in the next cycle with the background that came with the read
and registers the result of each memory beside it, and ``bist_pass`` takes
that result one cycle later.

.. list-table:: BIST timing, operation taken in cycle k
   :header-rows: 1

   * - event
     - cycle
   * - operation at the macros, read or written at the end of the cycle
     - k + 2
   * - read data in the flops at the macro pins
     - k + 4
   * - ``bist_pass`` shows the compare
     - k + 6
   * - ``bist_pass`` all 1 after ``bist_clear``
     - k + 2

``bist_pass`` holds one flag per memory, the templates 0 to ``STRIPS`` - 1
in bits 0 up, then the ring buffers. A flag is set by ``bist_clear``, cleared
by a read that differs in any bit, and otherwise held. Reset clears every
flag, so a group reads failing until BIST has passed.

The wrapper of the two-port macro selects its BIST read data by
``bist_port``. ``bist_port`` must therefore not change in the cycle after a
ring buffer read, or that read is compared with the data of the other port.
The BIST controller leaves one idle cycle on port A before port B starts.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - raw read and ring buffer write of one address
     - cannot happen: a word is read only at w - t <= 253, and a failing
       word is not read
   * - raw request during reset
     - not taken: ``raw_req_ready`` is low in reset and high from the first
       cycle after it
   * - raw request while BIST mode is set
     - taken, every word fails
   * - BIST operation and functional access
     - the BIST port has the macro while BIST mode is set. Ring buffer
       writes are lost and the run count starts again after BIST.
   * - template write and template read
     - ordered by the strip (section Strip, Template read schedule)
   * - strip record and full queue
     - the record is dropped and counted on ``hit_lost``

Reset and scan
--------------

``rst_n`` asserts asynchronously and is released in step with
``clk_core`` by the top. It reaches the group's own flops and the
synchronizer of each strip, which releases the strip two cycles later
(section Strip, Reset). One cycle of reset clears the group's own logic:
the input registers, the raw port (idle, run count 0), the queues and their
loss count, the template handshake and the BIST flags. The queue entries,
the registered template data and the read-data flops at the macro pins have
no reset, because each is qualified by a control flop.

``test_scan_out`` is tied low and ``test_scan_in`` and ``test_scan_en``
are not used until the scan chains are stitched during layout.

Strip contract
--------------

The group relies on these properties of ``fex_strip``:

* ``raw_time`` is the same in every strip and, once the strip's pipeline is
  full, advances by one every cycle;
* its ``bist_en`` and ``bist_*`` inputs reach the template macro
  unregistered, and
  ``bist_rdata`` comes from flops that take the macro's read data at the
  pins in every cycle of BIST mode, so a read placed on ``bist_*`` in a
  cycle is on ``bist_rdata`` two cycles later;
* ``tpl_ack`` and ``hit_valid`` are one-cycle pulses from flops;
* its logic is released two cycles after ``rst_n``, and until then it gives
  no ``tpl_ack`` or ``hit_valid``.

Size
----

Synthesis of the partition with ``make synth`` (slow corner, before scan
replacement, ``STRIPS`` = 2) gives the figures below, from the cell report
of that run. The plan allows 24,000 cells for the strips and 4,000 for the
ring buffers, merges, BIST and boundary.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - ``strip[0].u_strip``, ``strip[1].u_strip``
     - 12,564 and 12,582
     - 1,490 each
   * - ``u_hit_merge``
     - 1,207
     - 296
   * - ``u_raw_port``
     - 303
     - 88
   * - ``ring[0].u_ring``
     - 212
     - 62
   * - ``u_bist``
     - 188
     - 59
   * - glue
     - 401
     - 115
   * - partition
     - 27,457
     - 3,600

The standard-cell area is 403,100 um2 (14.7 um2 per cell) beside
197,200 um2 of SRAM. These are estimates before layout.

Unit bench
----------

``make unit-group`` runs the bench in ``tests/unit/group`` with a stand-in
strip and the kit's SRAM models. It checks raw reads (good, too old by one,
newest and oldest kept, not yet written, one wrap too new, before writing
began after reset and after BIST, a window across the start of writing,
lengths 0 and 20, the 4-cycle latency), that no read meets a write at its
own or the next clock edge, the merge order, its delay bound, loss and
``hit_lost``, template writes to two strips, BIST passing, a stuck output
bit and a flipped cell each failing exactly their own flag, and that no
port takes or gives a transfer in reset. A raw request meets ``bist_en``
raised at every offset from 3 cycles before its first read to after its
last, and its block must be cut exactly at the first word read in BIST mode.
