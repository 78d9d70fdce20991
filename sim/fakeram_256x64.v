// ============================================================================
// fakeram_256x64.v  Simulation model of the 256x64 SRAM macro
// ============================================================================

// The kit's model ORs written data into the old word, so this one is used in
// simulation. Read data is unknown in a cycle without chip enable, as in the
// kit's model.
//
// The instance whose path ends in +stuck_macro holds bit +stuck_bit of word
// +stuck_word at +stuck_value, when written and when read, to give the memory
// test a fault. Every other instance is fault-free.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input       [7:0]   addr_in,
  input               we_in,
  input       [63:0] wd_in,
  input               clk,
  input               ce_in
);

  reg [63:0] mem [0:255];

  // Stuck cell
  string stuck_macro;
  string path;
  bit    faulty;
  int    stuck_word;
  int    stuck_bit;
  int    stuck_value;

  // Netlists name a macro as one escaped identifier, which %m may print with
  // its backslash and trailing space, and the flattened netlists add a prefix
  // (\u_u_symtab.u_ram_lo.u_macro ). Both paths are therefore compared without
  // those characters, and only by their end.
  function automatic string plain(input string text);
    string result;
    result = "";
    for (int k = 0; k < text.len(); k++) begin
      if (text[k] != "\\" && text[k] != " ") result = {result, text.substr(k, k)};
    end
    return result;
  endfunction

  initial begin
    faulty = 1'b0;
    path   = plain($sformatf("%m"));
    if ($value$plusargs("stuck_macro=%s", stuck_macro)) begin
      stuck_macro = plain(stuck_macro);
      faulty = stuck_macro.len() > 0 && path.len() >= stuck_macro.len()
               && path.substr(path.len() - stuck_macro.len(), path.len() - 1) == stuck_macro;
    end
    if (faulty) begin
      if (!$value$plusargs("stuck_word=%d", stuck_word))   stuck_word  = 200;
      if (!$value$plusargs("stuck_bit=%d", stuck_bit))     stuck_bit   = 37;
      if (!$value$plusargs("stuck_value=%d", stuck_value)) stuck_value = 1;
      $display("fakeram_256x64: %s bit %0d of word %0d stuck at %0d", path, stuck_bit, stuck_word, stuck_value);
    end
  end

  function automatic logic [63:0] through_cell(input logic [7:0] address, input logic [63:0] data);
    logic [63:0] result;
    result = data;
    if (faulty && address == 8'(stuck_word)) result[stuck_bit] = 1'(stuck_value);
    return result;
  endfunction

  // Access
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= through_cell(addr_in, wd_in);
      end
      rd_out <= through_cell(addr_in, mem[addr_in]);
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
