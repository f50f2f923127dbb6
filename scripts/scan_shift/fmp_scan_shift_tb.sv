// Scan shift testbench

`timescale 1ns / 1ps

module fmp_scan_shift_tb;

  `include "chains.svh"

  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;

  // Ports of the netlist
  logic         clk;
  logic         rst_n;
  logic         miss_tvalid;
  logic         miss_tready;
  logic [255:0] miss_tdata;
  logic [31:0]  miss_tkeep;
  logic         miss_tlast;
  logic [148:0] miss_tuser;
  logic         replay_tvalid;
  logic         replay_tready;
  logic [255:0] replay_tdata;
  logic [31:0]  replay_tkeep;
  logic         replay_tlast;
  logic [136:0] replay_tuser;
  logic         upcall_tvalid;
  logic         upcall_tready;
  logic [255:0] upcall_tdata;
  logic [31:0]  upcall_tkeep;
  logic         upcall_tlast;
  logic         upcall_tuser;
  logic         install_valid;
  logic         install_ready;
  logic [119:0] install_key;
  logic [15:0]  install_action;
  logic         drained_valid;
  logic         drained_ready;
  logic [119:0] drained_key;
  logic [15:0]  drained_action;
  logic [10:0]  drained_count;
  logic         apb_pclk;
  logic         apb_presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  fmp u_fmp (.*);

  // Shift state per chain
  int longest;
  int cycles;
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic [31:0] lfsr [CHAINS];
  logic [CHAINS-1:0] driven [];
  logic [CHAINS-1:0] sent;
  logic expected;

  // Return a chain's length in flip-flops
  function automatic int length_of(int chain);
    return CHAIN_LENGTHS[32 * chain +: 32];
  endfunction

  // Return the next bit of a chain's own pattern (32-bit Galois LFSR)
  function automatic logic next_bit(int chain);
    logic bit_out;
    bit_out = lfsr[chain][0];
    lfsr[chain] = (lfsr[chain] >> 1) ^ (bit_out ? 32'h80200003 : 32'h0);
    return bit_out;
  endfunction

  // Run both clocks at the shift rate and in phase, since no chain crosses between them
  initial begin
    clk = 1'b0;
    apb_pclk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk = ~clk;
      apb_pclk = ~apb_pclk;
    end
  end

  initial begin
    // Hold shift mode with the resets inactive and every functional input quiet
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    miss_tvalid = 1'b0;
    miss_tdata = '0;
    miss_tkeep = '0;
    miss_tlast = 1'b0;
    miss_tuser = '0;
    replay_tready = 1'b0;
    upcall_tready = 1'b0;
    install_valid = 1'b0;
    install_key = '0;
    install_action = '0;
    drained_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_in = '0;

    // Size the run: the longest chain fills, then at least 128 bits pass through every flip-flop
    // of every chain and are compared
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = length_of(chain) > longest ? length_of(chain) : longest;
      lfsr[chain] = 32'h1 + 32'h9e3779b9 * (chain + 1);
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    cycles = longest + 128;
    driven = new[cycles];
    $display("shift: %0d chains, longest %0d flip-flops, %0d shift cycles", CHAINS, longest, cycles);

    // Shift: drive each scan input after the falling edge, compare each scan output before the
    // rising edge with the bit driven the chain's length earlier
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = next_bit(chain);
      end
      driven[cycle] = scan_in;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length_of(chain)) begin
          sent = driven[cycle - length_of(chain)];
          expected = sent[chain] ^ CHAIN_INVERTED[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
      end
      if (cycle % 200 == 199) begin
        $display("shift: %0d of %0d cycles", cycle + 1, cycles);
      end
    end

    // Report each chain
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (mismatches[chain] == 0 && checked[chain] > 0) begin
          $display("shift: pass  chain %2d, %4d flip-flops, %0d bits compared", chain,
                   length_of(chain), checked[chain]);
        end else begin
          $display("shift: FAIL  chain %2d, %4d flip-flops, %0d of %0d bits wrong, first at cycle %0d",
                   chain, length_of(chain), mismatches[chain], checked[chain], first_mismatch[chain]);
          failed++;
        end
      end
      if (failed > 0) begin
        $display("shift: %0d of %0d chains failed", failed, CHAINS);
        $fatal(1);
      end
      $display("shift: all %0d chains shift", CHAINS);
      $finish;
    end
  end

endmodule
