Column count after the first synthesis
======================================

The first synthesis of the full RTL (r01) gave 66,329 cells and 20,424
registers, and the clean run r09 gives 64,966 cells and 20,695 registers after
synthesis, 71,857 after placement. The specification's estimate is about
52,000 instances, so the question was whether a smaller array comes nearer to
it while the benchmark still meets 68,000 cycles.

The column flops alone are 2,272 of the 20,695 registers (71 a column), and the
pointwise unit as a whole synthesizes to 32,430 cells. Four columns fewer would
save roughly 2,500 to 3,000 cells, which still leaves the block far above the
estimate. The cycle budget decides instead:

=======  ==============================================  ====================
columns  benchmark effect (32-160-32, Cout = 32)         outcome
=======  ==============================================  ====================
24, 28   the projection needs two groups a pixel, so     misses 68,000
         about 31,360 more cycles
33-39    each expansion group drains more results than   misses (DR-8)
         its 32 steps, about 3,100 more cycles
40       needs two pair reads and a two-wide drain       no gain without them
32       65,902 measured, 65,864 modelled                meets, 3.1% margin
=======  ==============================================  ====================

We keep 32 columns. The gap to the estimate comes from parts that the estimate
did not count: the input and output registers beside the 22 macros (about
5,600 flops) and the 8 x 129 flop FIFO, which the RTL needs as they are. No function was added or removed to move the count.
