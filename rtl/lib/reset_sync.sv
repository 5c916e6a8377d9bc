module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst,
  output logic rst_next
);

  logic stage1;
  logic stage2;
  logic stage3;

  // asynchronous assert, release on the third clock edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
      stage3 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
      stage3 <= stage2;
    end
  end

  // rst_next is the value rst takes at the next edge. it comes from the second
  // stage, so that the first stage, which can go metastable, reaches no logic.
  assign rst = stage3 & ~test_mode;
  assign rst_next = stage2 & ~test_mode;

endmodule
