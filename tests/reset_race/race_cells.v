`timescale 1ns/1ps

// INPUT HISTORY
// For each of the last four time steps in which D moved, the bits whose value at the end of the step differs
// from the start.
module race_history #(
  parameter WIDTH = 1
) (
  input wire [WIDTH-1:0] D
);

  realtime step_time [0:3];
  reg [WIDTH-1:0] step_base [0:3];
  reg [WIDTH-1:0] step_moved [0:3];
  reg [WIDTH-1:0] last_value;
  integer newest;
  integer slot;
  integer bit_index;

  initial begin
    for (slot = 0; slot < 4; slot = slot + 1) begin
      step_time[slot] = -1.0e9;
      step_moved[slot] = {WIDTH{1'b0}};
    end
    newest = 0;
    last_value = {WIDTH{1'bx}};
  end

  always @(D) begin
    if ($realtime != step_time[newest]) begin
      newest = (newest + 1) % 4;
      step_time[newest] = $realtime;
      step_base[newest] = last_value;
    end
    step_moved[newest] = D ^ step_base[newest];
    if (^step_moved[newest] === 1'bx)
      for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1)
        step_moved[newest][bit_index] = D[bit_index] !== step_base[newest][bit_index];
    last_value = D;
  end

  // Bits that moved inside the window before now, not counting moves in this time step.
  function [WIDTH-1:0] racy(input dummy);
    integer index;
    begin
      racy = {WIDTH{1'b0}};
      for (index = 0; index < 4; index = index + 1)
        if (step_time[index] < $realtime && $realtime - step_time[index] < reset_race_tb.race_window)
          racy = racy | step_moved[index];
    end
  endfunction

endmodule

// RANDOM RESOLUTION
module race_resolve #(
  parameter WIDTH = 1
) ();

  function [WIDTH-1:0] pick(input [WIDTH-1:0] value, input [WIDTH-1:0] racy);
    reg [WIDTH-1:0] noise;
    integer index;
    begin
      for (index = 0; index < WIDTH; index = index + 1)
        noise[index] = reset_race_tb.race_bit(1'b0);
      pick = (value & ~racy) | (noise & racy);
      reset_race_tb.race_events = reset_race_tb.race_events + 1;
    end
  endfunction

endmodule

// FLOP WITHOUT RESET
module race_dff #(
  parameter WIDTH = 1,
  parameter CLK_POLARITY = 1'b1
) (
  input  wire             CLK,
  input  wire [WIDTH-1:0] D,
  output reg  [WIDTH-1:0] Q
);

  wire clock = CLK_POLARITY ? CLK : !CLK;
  reg [WIDTH-1:0] racy;
  reg [WIDTH-1:0] resolved;

  race_history #(.WIDTH(WIDTH)) history (.D(D));
  race_resolve #(.WIDTH(WIDTH)) resolve ();

  always @(posedge clock) begin
    racy = history.racy(1'b0);
    if (racy == {WIDTH{1'b0}}) begin
      Q <= D;
    end else begin
      resolved = resolve.pick(D, racy);
      $display("RACE %0.3f ns %m: bits %h random, D %h, Q %h to %h", $realtime, racy, D, Q, resolved);
      Q <= resolved;
    end
  end

endmodule

// FLOP WITH ASYNCHRONOUS RESET
module race_adff #(
  parameter WIDTH = 1,
  parameter CLK_POLARITY = 1'b1,
  parameter ARST_POLARITY = 1'b1,
  parameter [WIDTH-1:0] ARST_VALUE = {WIDTH{1'b0}}
) (
  input  wire             CLK,
  input  wire             ARST,
  input  wire [WIDTH-1:0] D,
  output reg  [WIDTH-1:0] Q
);

  wire clock = CLK_POLARITY ? CLK : !CLK;
  wire clear = ARST_POLARITY ? ARST : !ARST;
  realtime released = -1.0e9;
  reg [WIDTH-1:0] racy;
  reg [WIDTH-1:0] resolved;

  race_history #(.WIDTH(WIDTH)) history (.D(D));
  race_resolve #(.WIDTH(WIDTH)) resolve ();

  always @(negedge clear) released = $realtime;

  // A release inside the window leaves the edge's effect random wherever D differs from Q.
  always @(posedge clock or posedge clear) begin
    if (clear) begin
      Q <= ARST_VALUE;
    end else begin
      racy = history.racy(1'b0);
      if (released < $realtime && $realtime - released < reset_race_tb.race_window)
        racy = racy | (D ^ Q);
      if (racy == {WIDTH{1'b0}}) begin
        Q <= D;
      end else begin
        resolved = resolve.pick(D, racy);
        $display("RACE %0.3f ns %m: bits %h random, D %h, Q %h to %h", $realtime, racy, D, Q, resolved);
        Q <= resolved;
      end
    end
  end

endmodule

// CLOCK GATE
// The latch is open while CLK is low and closes at the rising edge. GCLK is set in the same block as the
// closing decision, so that a random enable never makes a zero-width pulse.
module race_icg (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output reg  GCLK
);

  wire enable = ENA | SE;
  reg latched;
  reg racy;
  reg resolved;

  race_history #(.WIDTH(1)) history (.D(enable));
  race_resolve #(.WIDTH(1)) resolve ();

  always @(CLK or enable)
    if (CLK === 1'b0) latched = enable;

  always @(CLK) begin
    if (CLK === 1'b1) begin
      racy = history.racy(1'b0);
      if (racy) begin
        resolved = resolve.pick(enable, 1'b1);
        $display("RACE %0.3f ns %m: enable %b random, latched %b to %b", $realtime, enable, latched, resolved);
        latched = resolved;
      end
      GCLK = latched;
    end else begin
      GCLK = CLK & latched;
    end
  end

endmodule

// TIE CELLS
module TIEHIx1_ASAP7_75t_R (
  output wire H
);
  assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_R (
  output wire L
);
  assign L = 1'b0;
endmodule
