cpcal
=====

``cpcal`` calibrates the coupler path of the 16 transmit chains of a
beamformer die. It sends each chain its own QPSK sequence on the chip bus,
correlates the coupled sum that returns against early, prompt and late
copies of every sequence, and averages the correlations over segments of
2,048 cycles. A Gauss-Seidel solve then removes the leakage between chains,
and each chain is sent a complex gain and four fractional-delay taps on the
correction bus.

The block is one flat level in IHP SG13G2 with seven SRAM macros. The engine
runs on ``clk_core`` at 137.5 MHz, and software reaches the registers and
memories through a register port on ``clk_reg`` at 50 MHz. The 264-bit beam
bus passes through the block from west to east with two register stages.

.. toctree::
   :maxdepth: 2

   spec
   interface
   floorplan
   integration
   design_review
