// Rising-edge flip-flop that settles at random when D moves inside its setup window
`timescale 1ps/1ps

module meta_flop (
  input      C,
  input      D,
  output reg Q
);

  parameter integer SETUP_PS = 25;

  time moved = 0;

  always @(D)
    moved = $time;

  // A change of D in the same time step as the edge counts as inside the
  // window. Changes caused by the edge itself come later, in the nonblocking
  // update, so they do not count.
  always @(posedge C) begin
    if ($time - moved < SETUP_PS)
      Q <= reg_port_meta_tb.draw();
    else
      Q <= D;
  end

endmodule
