Tile trial synthesis and placement
==================================

The first synthesis of the whole tile at SS, with LANES = 16, gave 32,863
cells and 5,448 registers (trial-1). The spine gave 14,046, so four tiles and
the spine came to 145,498 cells against the 119,000 of the plan. About 6,000 of
the tile's cells were AO32 gates, the load enables of the pipeline registers.

Two ways to the planned size were open: LANES = 12, which drops one value SRAM
per tile (16 SRAMs in the quad instead of 20) and a quarter of the lanes, or
clock gates in place of the enable multiplexers. We took clock gates, asked
for outright on every enable of 32 bits or more (gate32-a). That keeps 16
lanes and 20 SRAMs and also saves switching power.

.. list-table::
   :header-rows: 1

   * - Run
     - Tile cells
     - Spine cells
     - All levels
     - Tile WNS at placement
   * - trial-1 (enables as multiplexers)
     - 32,863
     - 14,046
     - 145,498
     - +26.8 ps
   * - gate32-a (166 clock gates)
     - 25,858
     - 14,620
     - 118,052
     - +25.2 ps (global placement)

With automatic gating the first equivalence proofs of the placed netlist did
not finish in 8 minutes, because that mode keeps no record of the gates for
the proof. Gates asked for outright are recorded, and the proof of the placed
and of the routed tile then ends in 11 to 15 s. Every gate's test enable is
moved to ``scan_en`` when the flops are swapped, and a check in each stage
fails on a gate whose test enable is driven otherwise.

The worst placed path of trial-1 ran from the crossbar's weight magnitude into
the first multiply stage (a full-adder chain and the enable multiplexer,
841.6 ps of arrival), so the RTL needed no change for placement.
