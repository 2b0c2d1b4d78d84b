// Shift test of every scan chain of the stitched netlist, with the chain lengths and polarity from +chains=FILE
module scan_tb;

  localparam real HALF_PERIOD_NS = 2.5;
  localparam int CHAINS = 16;
  localparam int LEAD_BITS = 32;
  localparam int WALK_BITS = 16;
  localparam int RANDOM_BITS = 256;
  localparam int PATTERN_BITS = LEAD_BITS + 2 * WALK_BITS + RANDOM_BITS;

  // Every clock runs at the shift period with its rising edges aligned,
  // both resets are held off and the functional inputs at zero.
  localparam logic RESET_START = 1'b1;
  localparam logic READY_START = 1'b0;
  localparam logic SCAN_EN_START = 1'b1;
  `include "dcmb_ports.svh"

  // the level under test, dcmb unless the build names another
`ifndef DUT
`define DUT dcmb
`endif
  `DUT dut (.*);

  initial begin
    forever begin
      #(HALF_PERIOD_NS);
      clk = 1'b1;
      axi_clk = 1'b1;
      #(HALF_PERIOD_NS);
      clk = 1'b0;
      axi_clk = 1'b0;
    end
  end

  // chain description
  int chain_length [CHAINS];
  bit chain_inverts [CHAINS];
  int longest = 0;

  task automatic read_chains();
    string path;
    int file;
    int index;
    int length;
    int parity;
    bit seen [CHAINS];
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift: no +chains=FILE FAIL");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: cannot open %s FAIL", path);
    end
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(file, "%d %d %d\n", index, length, parity) != 3 || index < 0 || index >= CHAINS
          || seen[index] || length < 1 || parity < 0 || parity > 1) begin
        $fatal(1, "scan_shift: line %0d of %s is not 'chain length polarity' FAIL", line + 1, path);
      end
      seen[index] = 1'b1;
      chain_length[index] = length;
      chain_inverts[index] = parity[0];
      if (length > longest) begin
        longest = length;
      end
    end
    if (!$feof(file) && $fscanf(file, "%d", index) == 1) begin
      $fatal(1, "scan_shift: %s has more than %0d chains FAIL", path, CHAINS);
    end
    $fclose(file);
  endtask

  // Pattern of chain c: zeros, a one walking to position c, a zero walking
  // to position c, then bits of a per-chain xorshift generator.
  bit pattern [CHAINS][PATTERN_BITS];

  task automatic make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state = 32'h9E37_79B9 ^ 32'(chain * 7919 + 1);
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        int offset = bit_index - LEAD_BITS;
        if (offset < 0) begin
          pattern[chain][bit_index] = 1'b0;
        end else if (offset < WALK_BITS) begin
          pattern[chain][bit_index] = offset == chain;
        end else if (offset < 2 * WALK_BITS) begin
          pattern[chain][bit_index] = offset - WALK_BITS != chain;
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          pattern[chain][bit_index] = state[0];
        end
      end
    end
  endtask

  // Shift: the bit driven before rising edge t+1 is pattern bit t, and after
  // edge e a chain of length L shows pattern bit e - L at its scan_out,
  // inverted when the chain holds an odd number of inversions.
  int bits_checked [CHAINS];
  int mismatches = 0;

  initial begin
    read_chains();
    make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end

    for (int edge_count = 1; edge_count <= longest + PATTERN_BITS; edge_count++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int shifted = edge_count - chain_length[chain];
        if (shifted >= 0 && shifted < PATTERN_BITS) begin
          automatic logic expected = pattern[chain][shifted] ^ chain_inverts[chain];
          bits_checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches++;
            if (mismatches <= 20) begin
              $error("scan_shift: chain %0d after %0d edges shows %b, expected bit %0d of its pattern (%b)",
                     chain, edge_count, scan_out[chain], shifted, expected);
            end
          end
        end
        scan_in[chain] = edge_count < PATTERN_BITS ? pattern[chain][edge_count] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (bits_checked[chain] != PATTERN_BITS) begin
        $error("scan_shift: chain %0d checked %0d bits", chain, bits_checked[chain]);
        mismatches++;
      end
    end
    if (mismatches == 0) begin
      $display("scan_shift chains=%0d longest=%0d bits_checked=%0d mismatches=0 PASS", CHAINS, longest, CHAINS * PATTERN_BITS);
    end else begin
      $display("scan_shift chains=%0d longest=%0d mismatches=%0d FAIL", CHAINS, longest, mismatches);
      $fatal(1, "scan_shift: %0d mismatches", mismatches);
    end
    $finish;
  end

endmodule
