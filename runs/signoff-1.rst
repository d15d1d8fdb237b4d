signoff-1 to signoff-5: the partition's first whole sign-off runs
==================================================================

The partition was run whole through the sign-off command on each routed
layout, route-1 to route-9. Each run showed a fault of the flow rather than
of the design, and each was mended in the flow before the next.

signoff-1 (route-1) failed structure, equivalence, electrical, parasitics
and slack::

    fail slow_1p08V_125C: 8607 of 33317 loaded nets have no or partial parasitics
    fail setup/func/slow_1p08V_125C: -1.2963 ns, raw_req_len[0] to u_raw_port.remaining[2]
    fail recovery/bist/slow_1p08V_125C: -1.1877 ns, rst_n to strip[0].u_strip.time_held[12]
    fail port_buffers: 125 ports meet logic with no buffer or pad between
    fail drivers: test_scan_out[0]

Every unannotated net touched a scan flip-flop. The scan swap named each new
flop by the netlist's name, without the database's escapes, so the SPEF
named registers that the timer found nowhere; it now takes the stored name.
The port paths failed because the flow timed ports from an ideal edge until
the end: hold repair padded every input by up to 1.9 ns, which sign-off,
counting budgets from the mean register arrival, read as setup. The flow
now reads the constraints again once the tree stands. Every port now has a
buffer, and the freed scan port's tie net is renamed so that it no longer
reads as the port's net in the DEF.

signoff-4 (route-7) was clean but for one capacitance pin (301.9 fF against
300) and three setup endpoints at -0.106 ns; the top's run of the same
layout missed by up to 1.90 ns on paths that the flow had at +0.06 ns. The
platform's RC script sets vias to a tenth of the technology LEF's
resistance, and the flow extracted with that, while sign-off extracts with
the LEF's cut resistances and 1.12 times the wire capacitance at the slow
corner. The flow now extracts with the LEF's cut resistances, and the
routed repair aims 0.2 ns above zero with 15% off the capacitance and slew
limits.

.. list-table:: the partition's sign-off, slow corner setup, fast corner hold, ns
   :header-rows: 1

   * - run
     - layout
     - setup
     - hold
     - failed checks
   * - signoff-1
     - route-1
     - -1.296
     - not read
     - structure, equiv, electrical, parasitics, slack, power and ir (could not run)
   * - signoff-4
     - route-7
     - -0.106
     - +0.070
     - gatesim, slack, electrical, record
   * - signoff-5
     - route-8
     - -0.021
     - +0.093
     - gatesim, slack

signoff-5 passed 25 checks, DRC and LVS among them, with coverage at 100%
of lines and 98.3% of branches and 90% of mutants caught (80% in control
logic). One endpoint missed setup by 0.021 ns (``tpl_ack`` to the template
write data enable, a net of high fanout), and the gate simulation failed two
bench runs from the random start seed 2, in the top's RTL around the
partition.
