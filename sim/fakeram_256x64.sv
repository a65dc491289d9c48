// Line RAM macro model

module fakeram_256x64 (
  output logic [63:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0] memory [256];
  logic [63:0] stuck_mask;

  // Read bit +stuck_bit (17 unless given) as 1 in every word of the instance whose path contains +stuck_ram, for
  // the BIST checks. Without +stuck_ram every instance is a plain RAM.
  initial begin
    string wanted;
    string path;
    int bit_index;
    stuck_mask = '0;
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
      // Corrupt the whole array on an unknown write enable or address, as the kit's model does
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int word = 0; word < 256; word++)
          memory[word] <= 'x;
      end
      else if (we_in) begin
        memory[addr_in] <= wd_in;
      end

      // Read the old word, also on a write
      rd_out <= memory[addr_in] | stuck_mask;
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
