.. ===========================================================================
.. 001_first_synthesis.rst    First synthesis and the queue count
.. ===========================================================================

==========================================
Run 001: first synthesis and NUM_QUEUES
==========================================

The full RTL was synthesized flat at the SS corner (0.63 V, 100 C) with
clk_core at 1.0 ns, RVT and LVT cells, registers kept by name and no clock
gating (``make synth``). The 8-queue figures come from an earlier revision
of the transmit path on the same day, the 4-queue figures from commit
91f27e0.

The results at both queue counts are given below.

=============================  ===========  ===========
Figure                         NQ = 8       NQ = 4
=============================  ===========  ===========
Cells                          126,713      94,945
Flops                          32,463       24,542
Standard-cell area (um2)       19,099       14,295
Macro area (um2)               13,347       13,347
Worst clk_core slack estimate  +5 ps        +2 ps
=============================  ===========  ===========

NUM_QUEUES is set to 4, the count nearest the size target. Both counts are
about twice the requirements' 48,000 cells. The flops decide it. At four
queues the transmit path holds 15,900 of the 24,542 flops: the flit FIFO
(4,096), the row write queue (3,072), the half-row staging and the read
residue (2,048 each), the length FIFOs (1,584) and the row registers. The
receive filter holds 4,947, of which the 7-cycle delay line is 4,096.
ASAP7's plain flop has only an inverted output, so nearly every flop
brings an inverter.

The locked limits plan 96,000 cells. The requirements say about 48,000.
That difference is listed as pending in ``signoff/pending`` under the key
``limits-cells``.

The worst synthesized path runs from ``u_gate_scheduler.read_rem`` into
``cand_out``, the queue selection of the scheduler, with +2 ps. A
synthesis of the transmit path alone with clock gates inferred from the
register enables gave 45,221 cells against 62,872 without them. Clock
gating is not used yet, because the register policy that keeps every flop's
name for the sign-off comparison also keeps the enable multiplexers. It is
the largest saving left and the next step for size.
