module fd_cdc_sink (
  input  logic clk,
  input  logic rst_n,
  input  logic req_async,
  input  logic accept,
  output logic req_seen,
  output logic ack,
  output logic take
);

  fd_sync u_req_sync (
    .clk     (clk),
    .async_in(req_async),
    .sync_out(req_seen)
  );

  // A reset holds ack low under a high request, so take is high in every reset
  // cycle. A sink that loads data kept out of reset gives rst_n as accept.
  assign take = req_seen && !ack && accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (take) begin
      ack <= 1'b1;
    end else if (!req_seen) begin
      ack <= 1'b0;
    end
  end

endmodule
