===============================
S1 and S2: first full synthesis
===============================

S1 was the first synthesis of the complete RTL with the project's flow
settings (hierarchical Yosys with the slang front end, LVT then SLVT, no ABC
pre-pass, no adder map). It stopped in the memory check::

    Largest single memory instance: 4352 bits (module rsqrt_seed$beam_refine.u_normalizer.u_seed)
    Error: Synthesized memory size 4096 exceeds SYNTH_MEMORY_MAX_BITS

The seed table of the reciprocal square root is a 64-word constant table,
which Yosys first infers as a memory and later maps to logic. The limit was
raised to 8,192 bits in the flow settings.

S2 then completed in 4 min 15 s on one thread. Its counts by unit decided
the first area work and corrected the planned cell count.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``mac_lane``, each of four
     - 10,199 to 10,729
   * - of which phase-to-weight tables, eight per lane
     - 3,560
   * - ``normalizer``
     - 30,003
   * - ``quantizer``
     - 10,075
   * - ``vector_file``
     - 9,582
   * - ``snapshot_rx``
     - 4,946
   * - ``sequencer``
     - 2,155
   * - whole block
     - 117,020 (14,780 flops, 18,853 um2 with macros)

The lane then got one weight table instead of eight, a logarithmic shifter
for the covariance narrowing and its own Brent-Kung adders. A lane
synthesized alone went from about 13,500 to 9,100 cells. The block has not
been synthesized again in a recorded run since, and the normalizer, the
quantizer and the vector file are still well above the plan. The block is
over the specification's planned size of 100,000 cells; the sign-off size
check allows 1.5 times that for the synthesized netlist.
