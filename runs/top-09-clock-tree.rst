top-09: clock tree of the top
=============================

The top's tree is built by the bank's clock tree stage, with two additions.
The line-buffer SRAMs are handled as the bank's ways: their clock gates leave
the clock net before the tree is built and hang on the leaf net of the nearest
register afterwards. The four banks' clock pins leave the net as well, and
each is then driven by a buffer of its own at the bank's north edge, fed from
the tree net whose arrival puts the bank's registers with the top's. The
bank's own latency is taken from the routed hand-off Liberty (clock tree
paths of 148 and 235 ps at the slow corner, so 191 ps in the middle). The
placed views that the top was placed with carry no tree (0 to 96 ps), so the
closure stages read the hand-off views, the fast corner included.

The first hanging of the SRAM gates picked the nearest register without
looking at its clock, and put both gates behind another clock gate:

.. code-block:: text

   u_linebuf/g_sram\[0\].u_sram/u_clk_gate/u_icg on clknet_leaf_1_u_mesh_if\/u_tx_dat\/g_stage.flit_clk

That would have passed the DAT stage's enable on to the line buffer. Only
registers on the gate's own ungated tree now count, and both gates hang on
``clknet_leaf_268_clk_regs``.

The first hanging of the banks also allowed the port's own net. Bank 2 took
it, and the 250 um wire on the port net moved every register of the top by
about 120 ps (mean 549 ps before, 670 ps after). The port's net is now left
out, and only tree nets within 80 um of the bank's pin are taken:

.. code-block:: text

   u_bank0 on u_engine/delaynet_49_clk: pin 344.1 ps against 358.0, own latency 191.3, so its registers at 535.4 against the top's 549.3 (slow)
   u_bank1 on clknet_leaf_16_clk: pin 353.6 ps against 358.0, own latency 191.3, so its registers at 544.9 against the top's 549.3 (slow)
   u_bank2 on clknet_leaf_299_clk_regs: pin 680.5 ps against 358.0, own latency 191.3, so its registers at 871.8 against the top's 549.3 (slow)
   u_bank3 on clknet_leaf_23_clk: pin 393.6 ps against 358.1, own latency 191.3, so its registers at 584.9 against the top's 549.4 (slow)

Three banks land within 36 ps. Bank 2 has no early tree net within reach, so
its registers run 322 ps behind the top's. Every bank port is a flop, so this
costs hold buffers on bank 2's inputs rather than setup.

The tree itself is the open problem. The builder clocks the 100 clock gates
from a short tree (about 250 ps at the slow corner) and the ungated registers
from a deep one, behind four delay buffers that it adds to balance the gated
branches (about 150 ps), and some leaves drive long wires (up to 140 ps). The
registers' arrivals spread from 400 to 712 ps, and the clock gates' enables
miss their setup check:

.. code-block:: text

   Endpoint: u_engine/u_dispatch/g_bank[3].u_field_gate/u_icg (rising clock gating-check end-point clocked by clk)
     712.3 ^ u_pwr_seq/mode[0]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
    1362.3 ^ u_engine/u_dispatch/g_bank[3].u_field_gate/u_icg/CLK (ICGx2_ASAP7_75t_R)
    -332.5   slack (VIOLATED)

``-balance_levels`` and ``-delay_buffer_derate 0`` gave the same tree (the
same 65 delay buffers). Repair after the tree did not finish its first pass
over 607 endpoints in 12 minutes and was stopped, so timing repair is off for
the top (``timing_repair 0``) until the tree is rebuilt. Electrical repair at
global route stays.

.. list-table::
   :header-rows: 1

   * - figure (placement estimates, slow corner unless noted)
     - detailed placement (ideal clock)
     - after the tree
   * - worst setup
     - -32.0 ps
     - -345.6 ps (clock gating checks)
   * - worst hold, slow and fast
     - +18.2 ps (slow)
     - -281.2 ps, -218.9 ps
   * - register latency, slow
     -
     - 180.8 to 694.2 ps, mean 529.7 ps
   * - line-buffer SRAM clock, slow
     -
     - 644.9 and 641.9 ps

In the stage's own session the timer saw bank 3's clock pin as unclocked at
the final check (88 unconstrained bank inputs), while a fresh session on the
saved database reads it clocked and the check clean. ``7_cts.odb`` was saved
from a copy of the stage that writes it before the check. Moving a block's
buffer only when its net changes did not cure it. Rebuilding the timer's
network dropped the clocks (6,986 unclocked pins), and reading the SDC again
after that stopped on a port that already had an input delay with a reference
pin. The stage therefore still fails its final check at the top, and ``make
top-cts`` stops there. Not done: that fix, a tree that clocks the gates with
the registers, and timing repair.
