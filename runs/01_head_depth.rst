Run 01: first synthesis and the head window depth
=================================================

The first synthesis of the full RTL was made at both allowed head window depths, at the slow corner
with LVT, RVT and SLVT cells and every register kept, against the functional constraints at 1.25 ns.
The sources were those of commit a39503b, with ``HEAD_DEPTH`` set on the top module.

.. list-table::
   :header-rows: 1

   * - HEAD_DEPTH
     - Cells
     - Registers
     - Area (um2, with 3,949 of macros)
     - SLVT share
     - Estimated slack
   * - 2
     - 58,258
     - 10,107
     - 12,066.7
     - 3.8%
     - 0 ps
   * - 3
     - 58,751
     - 10,115
     - 12,117.3
     - 5.5%
     - 7 ps

Depth 3 adds only eight registers, because the eight flop entries of a queue stay eight and only the split
between window and staging moves. Both depths are over the planned 47,000 instances, and depth 2 is the
nearer, so the design keeps depth 2. Depth 1 was not synthesized, since it cannot grant two entries of one
queue in a cycle and so misses the rate of a single posted stream.

The placement at depth 2 holds 67,037 instances, of which 4,092 are taps and end caps, so 62,945 count
against the estimate. The planned size is corrected to that figure. The difference comes from the eight
flop entries per queue that the bank read pipeline needs (about 2,300 more flops than planned, each with
its selection logic) and from the registers that drive every macro input. It is still under the
specification's ceiling of 94,000.

The summary lines of both synthesis logs are kept with the tool's other excerpts in tools/.
