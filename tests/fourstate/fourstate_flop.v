// Flop of the converted netlist that treats an unknown clock edge as a kit flop does.
module fourstate_flop #(
  parameter WIDTH = 1,
  parameter CLK_POLARITY = 1
) (
  input                  CLK,
  input      [WIDTH-1:0] D,
  output reg [WIDTH-1:0] Q
);

  reg last_clock;
  reg active;
  reg passive;

  // A bit that may or may not have been clocked keeps its value only where D equals it
  always @(CLK) begin
    active = CLK_POLARITY ? 1'b1 : 1'b0;
    passive = ~active;
    if (last_clock === passive && CLK === active) begin
      Q <= D;
    end else if ((last_clock === passive && CLK === 1'bx) || (last_clock === 1'bx && CLK === active)) begin
      Q <= (Q & D) | ((Q | D) & {WIDTH{1'bx}});
    end
    last_clock = CLK;
  end

endmodule
