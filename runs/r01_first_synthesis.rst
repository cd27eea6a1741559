Run 01: first synthesis and the IFFT size
=========================================

The whole RTL was synthesized at the SS corner (LVT and RVT, 941 ps, registers
kept one to one) twice, once with ``IFFT_MAX_POINTS`` = 256 and once with 128. The
tool's own layout estimate met 941 ps with 13 ps to spare at 256, and the worst
path was two CORDIC iterations (``u_weight/u_cordic/x_stage``).

.. list-table:: Cells per unit after synthesis
   :header-rows: 1

   * - Unit
     - 256 points
     - 128 points
     - Registers at 256
   * - ``u_fft``
     - 23,215
     - 23,190
     - 5,079
   * - ``u_ifft``
     - 17,378
     - 16,298
     - 4,113
   * - ``u_weight``
     - 9,713
     - 9,664
     - 1,734
   * - ``u_timing``
     - 4,365
     - 4,365
     - 1,656
   * - ``u_reorder``
     - 1,793
     - 1,814
     - 699
   * - ``u_regs``
     - 1,640
     - 1,638
     - 447
   * - ``u_input``
     - 911
     - 909
     - 460
   * - ``u_spectrum``
     - 612
     - 611
     - 400
   * - ``u_packer``, ``u_clocks``, top
     - 642
     - 636
     - 84
   * - total
     - 60,269
     - 59,125
     - 14,672

The plan sets ``IFFT_MAX_POINTS`` to the value whose expected placed count is
nearest 50,000. The placed count adds about 2,500 SRAM and scan hold buffers and
about 1,500 clock-tree and repair buffers to synthesis, which gives about 64,300
at 256 and 63,100 at 128. The 512-point build only grows (a radix-2 stage, a
fourth twiddle multiplier and one more macro), so it was not synthesized. By the
rule the size is 128: 17 macros, and a widest carrier of 66 Mbaud.

Both counts are about 30% above the plan's unit estimates. The FFT's four and
the IFFT's three twiddle multipliers take about 19,000 cells, the rest of the
excess is inverters behind the kit's inverting flops and the clock-gated loop
state. The locked ceiling of 100,000 cells leaves room.
