Run 005: first sign-off of both levels, layout and timing groups
================================================================

The routed databases of runs 002 and 004b went through the sign-off command with
the logic, timing and layout checks that need no simulation (``--only
logic,timing,placement,macros,grid,routing,antenna``), and through the
project's own checks. The function group ran separately: the bench passes its
ten runs, coverage is 99.6% of lines and 98.1% of branches, and mutants are
below in their own section. Power, IR drop, DRC and LVS were not in this run.

Findings
--------

Partition, before the configuration was completed::

    FAIL  structure    fail unread_input: ... test_mode
    FAIL  crossings    fail unlisted/func: 110 crossings with no [[crossing]] entry
    FAIL  electrical   fail port_buffers: 7 ports meet logic with no buffer or pad
                       between: scan_out[0], scan_out[1], ...
    PASS  slack        60 of 60 items passed
    figures: setup_slack_ns=0.64015 hold_slack_ns=0.064858

Top::

    FAIL  electrical   slew: 12 pins over; worst _19877_/B 2.74 ns (at most 2.507)
                       capacitance: u_error.u_reference.rdata[7]$_DFF_P_/Q 314.8 fF
                       (at most 300)
                       port_buffers: scan_in[32], scan_in[39], scan_out[33], scan_out[34]
    FAIL  slack        setup/func/slow_1p08V_125C: -0.29297 ns, u_xupdate.product[2]
                       to u_xupdate.operand_couple[1]; 6 of 8444 endpoints miss
    figures: setup_slack_ns=-0.29297 hold_slack_ns=0.084038

Own checks (``make checks``)::

    check-scan-lpc_path    PASS  8 chains, 425 to 426 flops on clk, 81 on ring_clk
    check-scan-lpc_top     PASS  40 chains, top's own 524 to 525 and 90
    check-reset-x          PASS  1,347 samples of 125 control signals
    check-sram-lpc_path    PASS  worst setup 1.400 ns, hold 0.075 ns
    check-sram-lpc_top     PASS  worst setup 0.858 ns, hold 0.113 ns
    check-flat             FAIL  hold -0.256 ns at fast, ring_in_* into u_node0

Diagnosis and fixes
-------------------

- ``test_mode`` is a port of the partition's test interface that nothing inside
  reads, since the reset bypass sits at the top. It is listed under
  ``[[allow]]`` with that reason.
- The crossings are the ring node's handshake, the reset catch flops and the
  held words. They are listed by scheme; structure and crossings then pass at
  both levels.
- Scan stitching joins the last flop of a chain straight to its port, after the
  flow has buffered the ports, so those ports have no buffer. The stitch step
  must buffer them.
- The top's failing path drives 248 fF through a ``buf_1`` with 1.57 ns of slew.
  The flow saw +0.337 ns on the same layout, so its extraction and sign-off's
  differ on long top-level wires. The same wires give the slew and capacitance
  misses.
- In flat timing the partitions' ``ring_clk`` registers are clocked at 0.84 ns and
  node 0's at 1.32 ns at the fast corner, so the ring input budget, counted from
  the mean arrival of all of them, leaves node 0 short of hold. The top's ring
  tree must be balanced to the partition's insertion delay.

Mutants
-------

At the top 24 of 30 mutants over all modules were caught (80%, bar 85%) and the
control group passed. The survivors are a register reset value, the read data on
an error, a BIST start edge, a lost reset of a memory collar's quiet flag and a
ring node's orphan path, each of which needs a better test.

Not run
-------

Power, IR drop, DRC, LVS, gate-level simulation and the whole sign-off run.
