// ---------------------------------------------------------------
// hold_violation.v    Launch clock taken early through a LUT
// ---------------------------------------------------------------

// The launch clock leaves the pin through a LUT and general routing, so it
// reaches the first register about 3 ns before the global clock reaches
// the second, and the short path between them fails hold.
module hold_violation (
    input  wire clk,
    input  wire select,
    input  wire d,
    output wire q
);

    wire early = clk ^ select;
    reg  launch;
    reg  capture;
    reg  out;

    always @(posedge early)
        launch <= d;

    always @(posedge clk) begin
        capture <= launch;
        out     <= capture;
    end

    assign q = out;

endmodule
