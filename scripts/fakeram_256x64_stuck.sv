// Line RAM macro model with a stuck read bit

module fakeram_256x64 (
  output logic [63:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0] memory [256];
  logic [63:0] stuck_mask = '0;

  // The instance whose path contains +stuck_ram reads bit +stuck_bit (17 unless given) as 1 in every word,
  // and every other one behaves as the plain model
  initial begin
    string wanted;
    string path;
    int bit_index;
    bit_index = 17;
    path = $sformatf("%m");
    if ($value$plusargs("stuck_ram=%s", wanted) && wanted.len() > 0) begin
      if ($value$plusargs("stuck_bit=%d", bit_index)) ;
      for (int start = 0; start + wanted.len() <= path.len(); start++) begin
        if (path.substr(start, start + wanted.len() - 1) == wanted) begin
          stuck_mask[bit_index] = 1'b1;
          $display("stuck RAM: %s reads bit %0d as 1", path, bit_index);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int word = 0; word < 256; word++)
          memory[word] <= 'x;
      end
      else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in] | stuck_mask;
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
