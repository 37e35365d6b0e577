`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real SCAN_HALF_NS = 20.0;
  localparam int EXTRA_CYCLES = 64;
  localparam int SNAPSHOTS = 16;

  `include "scan_chains.svh"

  // shift mode
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // functional inputs held low
  logic [7:0] cmd_valid = '0;
  logic [511:0] cmd_data = '0;
  logic [7:0] cmd_ready;
  logic [7:0] pull_req_valid;
  logic [6:0] pull_req_xfer;
  logic [3:0] pull_req_len;
  logic [2:0] pull_req_ctx;
  logic [7:0] pull_req_ready = '0;
  logic [7:0] pull_data_valid = '0;
  logic [255:0] pull_data = '0;
  logic [7:0] pull_data_ready;
  logic [1:0] push_valid;
  logic [5:0] push_engine;
  logic [13:0] push_xfer;
  logic [5:0] push_ctx;
  logic [1:0] push_last;
  logic [1:0] push_err;
  logic [63:0] push_data;
  logic [15:0] push_ready = '0;

  logic qdr0_cmd_valid;
  logic [3:0] qdr0_cmd_op;
  logic [3:0] qdr0_cmd_len;
  logic [31:0] qdr0_cmd_addr;
  logic [11:0] qdr0_cmd_arg;
  logic qdr0_wr_valid;
  logic [31:0] qdr0_wr_data;
  logic qdr0_wr_last;
  logic qdr0_cmd_credit = 1'b0;
  logic qdr0_wr_credit = 1'b0;
  logic qdr0_push_valid = 1'b0;
  logic [31:0] qdr0_push_data = '0;
  logic qdr0_push_err = 1'b0;

  logic qdr1_cmd_valid;
  logic [3:0] qdr1_cmd_op;
  logic [3:0] qdr1_cmd_len;
  logic [31:0] qdr1_cmd_addr;
  logic [11:0] qdr1_cmd_arg;
  logic qdr1_wr_valid;
  logic [31:0] qdr1_wr_data;
  logic qdr1_wr_last;
  logic qdr1_cmd_credit = 1'b0;
  logic qdr1_wr_credit = 1'b0;
  logic qdr1_push_valid = 1'b0;
  logic [31:0] qdr1_push_data = '0;
  logic qdr1_push_err = 1'b0;

  logic dram_cmd_valid;
  logic [3:0] dram_cmd_op;
  logic [3:0] dram_cmd_len;
  logic [31:0] dram_cmd_addr;
  logic [11:0] dram_cmd_arg;
  logic dram_wr_valid;
  logic [31:0] dram_wr_data;
  logic dram_wr_last;
  logic dram_cmd_credit = 1'b0;
  logic dram_wr_credit = 1'b0;
  logic dram_push_valid = 1'b0;
  logic [31:0] dram_push_data = '0;
  logic dram_push_err = 1'b0;

  logic hash_cmd_valid;
  logic [3:0] hash_cmd_op;
  logic [3:0] hash_cmd_len;
  logic [31:0] hash_cmd_addr;
  logic [11:0] hash_cmd_arg;
  logic hash_wr_valid;
  logic [31:0] hash_wr_data;
  logic hash_wr_last;
  logic hash_cmd_credit = 1'b0;
  logic hash_wr_credit = 1'b0;
  logic hash_push_valid = 1'b0;
  logic [31:0] hash_push_data = '0;
  logic hash_push_err = 1'b0;

  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic phase_half;
  logic phase_qtr;

  cbus dut (.*);

  // the ring domain takes clk_core through its mux in test mode, so clk_ring stays low
  always #(SCAN_HALF_NS) clk_core = ~clk_core;

  // pattern
  // Each chain gets its own 16-bit maximal-length sequence. Any 16 consecutive bits of it
  // occur once in its period, so 16 snapshots tell every flop position apart.
  logic [15:0] lfsr [CHAINS];
  bit sent [CHAINS][$];

  function automatic logic next_bit(int chain);
    logic feedback;
    feedback = lfsr[chain][15] ^ lfsr[chain][14] ^ lfsr[chain][12] ^ lfsr[chain][3];
    lfsr[chain] = {lfsr[chain][14:0], feedback};
    return feedback;
  endfunction

  int output_errors [CHAINS];
  int flop_errors [CHAINS];
  int compared [CHAINS];

  task automatic check_outputs(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int source;
      source = cycle - CHAIN_FLOPS[chain];
      if (source >= 0) begin
        compared[chain]++;
        if (scan_out[chain] !== sent[chain][source]) begin
          output_errors[chain]++;
          if (output_errors[chain] <= 3) begin
            $display("chain %0d: scan_out %b at cycle %0d, bit %0d sent as %b", chain, scan_out[chain],
                     cycle, source, sent[chain][source]);
          end
        end
      end
    end
  endtask

  task automatic check_flops(int cycle);
    sample_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_FLOPS[chain]; position++) begin
        if (chain_state[chain][position] !== sent[chain][cycle - 1 - position]) begin
          flop_errors[chain]++;
          if (flop_errors[chain] <= 3) begin
            $display("chain %0d: flop %0d holds %b at cycle %0d, bit %0d sent as %b", chain, position,
                     chain_state[chain][position], cycle, cycle - 1 - position, sent[chain][cycle - 1 - position]);
          end
        end
      end
    end
  endtask

  // shift
  // Bits go in at the falling edge. After n rising edges, flop i of a chain holds the bit
  // sent before edge n - i, and scan_out that sent before edge n - length + 1.
  initial begin
    int cycles;
    int failed;

    if (CHAINS != $bits(scan_in)) begin
      $fatal(1, "the chain listing has %0d chains for %0d scan inputs", CHAINS, $bits(scan_in));
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hace1 ^ (16'(chain) * 16'h1f35);
    end

    cycles = MAX_FLOPS + EXTRA_CYCLES;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      if (cycle > 0) begin
        @(negedge clk_core);
      end
      check_outputs(cycle);
      if (cycle > MAX_FLOPS && cycle <= MAX_FLOPS + SNAPSHOTS) begin
        check_flops(cycle);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = next_bit(chain);
        sent[chain].push_back(scan_in[chain]);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  flops %4d  lockups %0d  bits compared %0d  output errors %0d  flop errors %0d",
               chain, CHAIN_FLOPS[chain], CHAIN_LOCKUPS[chain], compared[chain], output_errors[chain],
               flop_errors[chain]);
      if (output_errors[chain] != 0 || flop_errors[chain] != 0 || compared[chain] < EXTRA_CYCLES) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("%0d of %0d scan chains fail the shift", failed, CHAINS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
