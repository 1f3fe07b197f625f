// Reset synchronizer: asynchronous assertion, synchronous release.
module ddrc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Scan capture drives the reset straight from the pin.
  assign rst_out_n = scan_mode ? rst_in_n : held;

endmodule
