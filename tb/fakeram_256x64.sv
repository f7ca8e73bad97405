// Kit SRAM model with plain writes

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [256];

  // Fill the array on request
  initial begin
    string fill;
    if ($value$plusargs("ram_fill=%s", fill)) begin
      for (int word = 0; word < 256; word++) begin
        if (fill == "ones") begin
          mem[word] = '1;
        end else begin
          mem[word] = {word[7:0] ^ 8'h5A, 24'hC3A5F0, word[7:0], 24'h96E1D2};
        end
      end
    end
  end

  // A write replaces the word, and the read register shows the word before it
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
