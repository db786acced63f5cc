First synthesis
===============

The first synthesis of the complete RTL (commit 83ef7ae) ran with ``make synth`` at the locked
clocks (core_clk 8.333 ns, axi_clk 16.666 ns) from ``constraints/func.sdc``, at the slow corner
(1.08 V, 125 C) on 4 threads, with every register kept as written. It took 3.5 s of CPU. The count
is compared with the plan's 31,000 cells; nothing was added or removed to move it.

Cell count
----------

=====================  ======  ===========
Group                  Cells   Area (um2)
=====================  ======  ===========
Logic gates            16,729  164,760
Inverters              1,870   10,260
Buffers                869     8,061
Flops                  4,101   200,914
Clock gates            4       123
Tie cells              2       15
SRAMs                  4       353,926
Total                  23,579  738,060
=====================  ======  ===========

The total is 76% of the planned 31,000 cells, and 73% without buffers and tie cells (22,708), so
the count is 24% below the plan and near its lower estimate of 24,000. The flops are 4,101 against
the plan's 4,600. The window (1,896 with the centre copies, against 1,880) and the delay line
(1,368) are as planned, and the eight direction units hold 424 flops where the plan allowed 600. The flops are plain ones with a clear. They grow
from about 49 to 64 um2 each when the scan step swaps them, which adds about 59,000 um2 before
repair.

Three registers reset to 1 (LINE_LENGTH bit 9, FRAME_LINES bit 9 and GAIN bit 4). The kit's only
flop with a set pin is barred in its Liberty, so these are stored inverted in a flop with a clear,
and the equivalence check accepts them as such. The 3,813 registers without a reset, most of
them in the window and the delay line, have their clear pins on one tie cell, which layout buffers.

Stage delays
------------

``make stage-report`` times the netlist with the slow Liberty, ideal clocks and no wire load. "Used"
is the period less the slack, so it holds clock-to-output, setup, 250 ps of uncertainty and the 5%
derate.

====  ========  =========  =======  ======  =============================================
Edge  Stage     Registers  Used ns  Used    Worst path starts at
====  ========  =========  =======  ======  =============================================
E1    capture   64         7.133    86%     SRAM 0, B_DOUT[0]
E2    window    1,896      5.595    67%     u_framer.rows_since_sof[2]
E3    sums      256        6.065    73%     u_datapath.u_window.square[592]
E4    variance  168        5.735    69%     gen_direction[2].u_direction_unit.sum[1]
E5    compare   62         6.056    73%     gen_direction[3].u_direction_unit.variance[1]
E6    select    53         5.861    70%     u_datapath.u_min_select.high_variance[1]
E7    output    11         5.798    70%     u_datapath.u_tap_select.pair_sums[11]
====  ========  =========  =======  ======  =============================================

Every stage from the window register to the output register uses 69 to 73% of the period, so none
leaves more than 40% unused and the five-stage split of the plan stands. The SRAM read into the
capture flops is the longest stage, as planned, with 1.2 ns of slack before any wire.

Wires move these figures. The synthesis's own estimate of the layout (wires, clock tree and port
buffers) meets 8.333 ns with 0.14 ns to spare, and its latest path is the vertical multiplexer and
squarer into the window (u_framer.rows_since_sof[3] to u_datapath.u_window.square[799], 7.81 ns of
7.95 ns). Timed with wires by fan-out alone and no buffering, the compare stage reads a slack of
-0.51 ns (gen_direction[3].u_direction_unit.variance[1] to u_datapath.u_min_select.low_variance[10]),
which the buffer trees of layout are expected to recover. The first placed timing settles both.

Equivalence
-----------

``make equiv`` proved the synthesized netlist equal to the RTL in 8 s: both clocks listed, scan_en
held at 0, scan_out taken off both designs, and the four SRAMs compared at their pins. The same
check failed, as it must, on a copy of the netlist with one AOI gate changed to an OAI.

Not checked
-----------

Hold is not timed at synthesis, and the stage delays carry no wire parasitics. Scan is not inserted
yet, so the cell count and area above are before the scan swap, the chains and layout repair.
