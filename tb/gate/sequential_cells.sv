// ============================================================================
// sequential_cells.sv : kit flops, latches and clock gates for gate simulation
// ============================================================================

// The kit's flop models are primitives whose outputs change in the same
// scheduling region as the clock tree, so data launched behind a shallow
// clock branch can reach a flop behind a deep one within one edge, and a
// scan chain loses bits. These models update their outputs with
// nonblocking assignments, which take effect only after every clock buffer
// and clock gate has settled. In four-state simulation an unknown clock
// edge or latch enable makes the output unknown unless it would not change,
// as in the kit's models. Verilator is two-state and takes the plain form.

`timescale 1ns/1ps

`ifdef VERILATOR

`define RISING_FLOP(next)                                    \
  always @(posedge CLK) QN <= ~(next);

`define LOW_LATCH                                            \
  always @(CLK or D) if (!CLK) Q <= D;

`define CLOCK_GATE                                           \
  reg enabled;                                               \
  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE;   \
  assign GCLK = CLK & enabled;

`else

`define RISING_FLOP(next)                                    \
  reg previous_clk;                                          \
  always @(CLK) begin                                        \
    if (previous_clk === 1'b0 && CLK === 1'b1)               \
      QN <= ~(next);                                         \
    else if (previous_clk !== 1'b1 && CLK !== 1'b0 &&        \
             QN !== ~(next))                                 \
      QN <= 1'bx;                                            \
    previous_clk = CLK;                                      \
  end

`define LOW_LATCH                                            \
  always @(CLK or D) begin                                   \
    if (CLK === 1'b0)                                        \
      Q <= D;                                                \
    else if (CLK !== 1'b1 && Q !== D)                        \
      Q <= 1'bx;                                             \
  end

`define CLOCK_GATE                                           \
  reg enabled;                                               \
  always @(CLK or ENA or SE) begin                           \
    if (CLK === 1'b0)                                        \
      enabled = ENA | SE;                                    \
    else if (CLK !== 1'b1 && enabled !== (ENA | SE))         \
      enabled = 1'bx;                                        \
  end                                                        \
  assign GCLK = CLK & enabled;

`endif

// ----------------------------------------------------------------------------
// Scan flops
// ----------------------------------------------------------------------------

module SDFHx1_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  `RISING_FLOP(SE ? SI : D)
endmodule

module SDFHx2_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  `RISING_FLOP(SE ? SI : D)
endmodule

module SDFHx3_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  `RISING_FLOP(SE ? SI : D)
endmodule

module SDFHx4_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  `RISING_FLOP(SE ? SI : D)
endmodule

// ----------------------------------------------------------------------------
// Plain flops of the reset synchronizers
// ----------------------------------------------------------------------------

module DFFHQNx1_ASAP7_75t_R (output reg QN, input D, input CLK);
  `RISING_FLOP(D)
endmodule

module DFFHQNx2_ASAP7_75t_R (output reg QN, input D, input CLK);
  `RISING_FLOP(D)
endmodule

module DFFHQNx3_ASAP7_75t_R (output reg QN, input D, input CLK);
  `RISING_FLOP(D)
endmodule

// ----------------------------------------------------------------------------
// Lockup latches, transparent while the clock is low
// ----------------------------------------------------------------------------

module DLLx1_ASAP7_75t_R (output reg Q, input D, input CLK);
  `LOW_LATCH
endmodule

module DLLx2_ASAP7_75t_R (output reg Q, input D, input CLK);
  `LOW_LATCH
endmodule

module DLLx3_ASAP7_75t_R (output reg Q, input D, input CLK);
  `LOW_LATCH
endmodule

// ----------------------------------------------------------------------------
// Clock gates
// ----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  `CLOCK_GATE
endmodule

module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  `CLOCK_GATE
endmodule

module ICGx3_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  `CLOCK_GATE
endmodule

module ICGx4_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  `CLOCK_GATE
endmodule

module ICGx5_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  `CLOCK_GATE
endmodule

module ICGx2p67DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  `CLOCK_GATE
endmodule

module ICGx4DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  `CLOCK_GATE
endmodule

module ICGx5p33DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  `CLOCK_GATE
endmodule

module ICGx6p67DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  `CLOCK_GATE
endmodule

module ICGx8DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  `CLOCK_GATE
endmodule

`undef RISING_FLOP
`undef LOW_LATCH
`undef CLOCK_GATE
