006: read registers at the SRAM pins
====================================

The specification asks every path to or from an SRAM pin to keep 0.35 ns
of setup slack at the slow corner, so that the next revision of the macro
models fits. After the rebuild from the frozen RTL the project's SRAM check
failed at the top, on the read data of the reference history:

.. code-block:: text

     1    0.006    0.071    5.440    8.483 ^ u_error.u_reference.g_256x32.u_sram.u_macro/A_DOUT[12] (RM_IHPSG13_1P_256x32_c2_bm_bist)
     1    0.377    0.516    0.309    8.792 ^ rebuffer7483/X (sg13g2_buf_4)
                   1.057    0.499    9.291 ^ u_error.u_reference.rdata[12]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                           -0.567    9.510   library setup time
                                     0.219   slack (MET)

   sram_slack lpc_top: FAIL, 1 findings

The partition passed with 1.302 ns.

Cause
-----

The read register of each memory is meant to stand at the macro's data
outputs, since the macro's clock-to-output takes 5.4 ns of the 7.23 ns
period at the slow corner. Nothing in the flow held it there. The placer
drew each register towards its loads, so the reference history's registers
ended up to 1.7 mm from their pins, beyond the north band's logic, and the
output had to drive 0.38 pF through one buffer. The 1.06 ns slew at the
register then cost 0.57 ns of setup time. Inside the partition the same
registers stood up to 360 um from the banks.

Fix
---

``flow/read_registers.tcl`` runs at both levels before the first global
placement. For every SRAM it finds the memory instance above the macro,
takes the instances whose names start with ``rdata`` in that memory (the
registers and the tie cells of their resets) and checks that there is one
register for each data output. It then finds the edge that carries the
``A_DOUT`` pins and lays a strip of inclusive placement regions along it,
just outside the macro's halo blockage, one region for each byte and its
eight pins. The strip is deep enough for the registers to fill at most half
of it, and at least two cells wide beside the rotated banks. The placers
keep each group in its region, so every register stays within about 100 um
of its own pin.

The hook stops the flow when a memory has more or fewer registers than data
outputs, or when a region cannot hold its byte at half density. Both stops
were met while the regions were sized: the reset tie cells first counted as
registers, and a strip narrower than a flop beside a bank could not be legalized.

A first version with one region for the whole edge passed as well (1.224 ns
at the top), but a register could still stand at the far end of the strip,
up to 393 um from its pin, behind a buffer. The regions by byte replaced it.

The global placer kept other cells out of the regions, so the strips beside
the banks in the partition are sparsely filled, as the new picture of the
partition shows. Its cell area fell slightly. The pictures of both levels
were drawn again.

What ran
--------

.. code-block:: sh

   make handoff THREADS=8
   make check-sram-lpc_path check-sram-lpc_top check-flat
   signoff run signoff/lpc_path.toml --only logic,timing,placement,macros,grid,routing,antenna -j 6 --out build/signoff/lpc_path_phys3
   signoff run signoff/lpc_top.toml --only logic,timing,placement,macros,grid,routing,antenna -j 6 --out build/signoff/lpc_top_phys3

Both levels were built from the netlists of the frozen RTL, the same as the
layout before, in about six minutes.

Results
-------

.. code-block:: text

   read registers: 64 of u_bank_a at its east edge, in 79.2 45.36 116.64 812.7 um
   read registers: 32 of u_error.u_reference at its south edge, in 380.64 1413.72 776.16 1428.84 um

   u_error.u_reference.g_256x32.u_sram.u_macro/A_DOUT[18] -> u_error.u_reference.rdata[18]$_DFF_P_/D
     1    0.019    0.087    5.467    8.363 ^ .../A_DOUT[18] (RM_IHPSG13_1P_256x32_c2_bm_bist)
                   0.065    0.001    8.364 ^ u_error.u_reference.rdata[18]$_DFF_P_/D (sg13g2_sdfrbpq_2)
   sram_slack lpc_top: PASS, worst setup 1.579 ns

SRAM figures are those of the project's check (setup at the slow corner on
the flow's SPEF). Distances are from each data output to the D pin of its
register, in a straight line along x and y.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``lpc_top`` read data setup slack, reference history
     - 0.219 ns
     - 1.579 ns
   * - ``lpc_top`` read data setup slack, error capture
     - 0.952 ns
     - 1.751 ns
   * - ``lpc_path`` worst read data setup slack
     - 1.302 ns
     - 1.686 ns
   * - ``lpc_top`` worst register distance, reference history
     - 1,698 um
     - 96 um
   * - ``lpc_top`` worst register distance, error capture
     - 397 um
     - 114 um
   * - ``lpc_path`` worst register distance, banks
     - 358 um
     - 111 um
   * - ``lpc_path`` worst register distance, drive history and capture
     - 251 um
     - 74 um
   * - ``lpc_path`` setup WNS, slow (sign-off)
     - +0.539 ns
     - +0.593 ns
   * - ``lpc_path`` hold WNS, fast (sign-off)
     - +0.040 ns
     - +0.044 ns
   * - ``lpc_top`` setup WNS, slow (sign-off)
     - +0.137 ns
     - +0.168 ns
   * - ``lpc_top`` hold WNS, fast (sign-off)
     - +0.097 ns
     - +0.090 ns
   * - Flat setup WNS, slow
     - not run
     - +0.576 ns
   * - Flat hold WNS, fast
     - not run
     - +0.058 ns
   * - ``lpc_path`` cell area
     - 396,777 um2
     - 395,358 um2
   * - ``lpc_top`` cell area
     - not taken
     - 408,509 um2

Sign-off's timing, logic and layout groups passed at both levels (18 at
each), with no router violations. The figures before are those of the
layout from the same netlists without the regions.

Not checked
-----------

- The sign-off figures before come from the full sign-off runs of the layout
  before, which were still going for the top. Its worst setup and hold were
  read from their timing reports.
- Flat timing before the fix did not run, since the SRAM check stopped the
  checks first.
- Only the read data were placed. The paths into the macros (address,
  write data, enables) keep 3.6 ns or more at both levels and were left to
  the placer.
- The kit's decks, power and IR drop were not run on this layout.
