place-2: read-data flip-flops at the memory pins
================================================

place-1 kept the read-data flip-flops of each memory in a region along its
pin channel, but anywhere along the 700 to 784 um pin row, and timed the
memories with ideal clocks. 351 read-data paths of the partition failed,
the worst by 2.24 ns::

    u_ring1.u_sram.u_macro/B_DOUT[16]  u_ring1.bist_rdata[16]/D   -2.24
    u_ring1.u_sram.u_macro/B_DOUT[16]  u_ring1.read_word[16]/D    -1.32

Two changes followed. After global placement, each flip-flop fed by a
``DOUT`` pin (through any buffer that repair put in) is moved beside its
pin, one row into the channel, before legalization
(``scripts/read_flops.py``). Placement also times the memories' clock pins
0.8 ns early, which is the advance that the clock tree will give them, so
that repair works on the paths that will remain.

The run used the place-1 netlists at commit 0cad676.

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - partition WNS / TNS (ns)
     - -7.06 / -914
     - -4.60 / -643
   * - failing read-data paths in the partition
     - 351, worst -2.24
     - 124, worst -1.36
   * - top WNS / TNS (ns)
     - -15.28 / -1,427
     - -16.13 / -1,527

The 124 that still fail are template read-data bits whose ``DOUT`` also
feeds the compare in ``u_bist``, and four ``bist_rdata`` bits of a ring
buffer, behind the port multiplexer of ``sram_2p_256x32``. Both break the
rule that read data goes straight into flip-flops and nothing else in that
cycle, so they wait for the RTL. The top changed with the new partition views and the advance on its
hit-buffer memories, and is still set by the broadcasts of place-1.

``doc/figures/fex_group_placed.png`` and ``doc/figures/noatak_fex_placed.png``
were drawn from this run by ``make layout-figures``.

Not checked
-----------

As in place-1: no clock tree, hold, routing or IR drop. The advance is a
latency on the memories' clock pins in the placement session only; the
tree still has to build it.
