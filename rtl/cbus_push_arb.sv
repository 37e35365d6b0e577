module cbus_push_arb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   idx_valid,
  input  logic [11:0]  idx_engine,
  input  logic [27:0]  idx_xfer,
  input  logic [15:0]  idx_len,
  input  logic [11:0]  idx_ctx,
  input  logic [3:0]   idx_err,
  input  logic [3:0]   word_valid,
  input  logic [127:0] word_data,
  output logic [3:0]   word_pop,
  output logic [3:0]   idx_pop,

  output logic [1:0]   push_valid,
  output logic [5:0]   push_engine,
  output logic [13:0]  push_xfer,
  output logic [5:0]   push_ctx,
  output logic [1:0]   push_last,
  output logic [1:0]   push_err,
  output logic [63:0]  push_data,
  input  logic [15:0]  push_ready,

  output logic [1:0]   ev_push_word,
  output logic [1:0]   ev_push_err,
  output logic [1:0]   ev_push_stall
);

  function automatic logic [3:0] first_from(input logic [3:0] request, input logic [1:0] start);
    logic [3:0] found;
    logic       done;
    found = '0;
    done = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (!done && request[2'(start + 2'(i))]) begin
        found[2'(start + 2'(i))] = 1'b1;
        done = 1'b1;
      end
    end
    return found;
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] onehot);
    logic [1:0] index;
    index = '0;
    for (int i = 0; i < 4; i++) begin
      index = index | (2'(i) & {2{onehot[i]}});
    end
    return index;
  endfunction

  // Targets are selected one-hot throughout, which keeps encoders out of the
  // path from the index FIFO heads to the pops.
  logic [1:0] pointer;
  logic [1:0] busy;
  logic [3:0] current [2];
  logic [3:0] remaining [2];
  logic [7:0] engine_select [2];
  logic [1:0] stalled;

  logic [3:0] single;
  logic [3:0] in_use;
  logic [3:0] candidate;
  logic       first_bus;
  logic       first_free;
  logic [3:0] first_pick;
  logic [3:0] second_pick;
  logic [3:0] pick [2];
  logic [3:0] source [2];
  logic [1:0] ready_sel;
  logic [1:0] load;
  logic [1:0] start;
  logic [1:0] has_word;
  logic [1:0] take;
  logic [1:0] last;

  assign ev_push_stall = stalled;

  for (genvar t = 0; t < 4; t++) begin : g_single
    assign single[t] = idx_len[4*t +: 4] == 4'd0;
  end

  assign in_use = ({4{busy[0]}} & current[0]) | ({4{busy[1]}} & current[1]);
  assign candidate = idx_valid & word_valid & ~in_use;

  // The bus whose word moved in the last cycle chooses first, so that an
  // engine that holds its ready low does not keep a target from the other bus.
  assign first_bus = stalled[0] & ~stalled[1];
  assign first_free = ~busy[first_bus];
  assign first_pick = first_from(candidate, pointer);
  assign second_pick = first_from(candidate & ~(first_free ? first_pick : 4'd0), pointer);
  assign pick[0] = first_bus ? second_pick : first_pick;
  assign pick[1] = first_bus ? first_pick : second_pick;

  // bus selection
  for (genvar b = 0; b < 2; b++) begin : g_select
    assign ready_sel[b] = |(push_ready[8*b +: 8] & engine_select[b]);
    assign load[b] = ~push_valid[b] | ready_sel[b];
    assign start[b] = ~busy[b] & (pick[b] != 4'd0);
    assign source[b] = busy[b] ? current[b] : pick[b];
    assign has_word[b] = busy[b] ? |(current[b] & word_valid) : start[b];
    assign take[b] = load[b] & has_word[b];
    assign last[b] = busy[b] ? remaining[b] == 4'd1 : |(pick[b] & single);
  end

  assign word_pop = ({4{take[0]}} & source[0]) | ({4{take[1]}} & source[1]);
  assign idx_pop = ({4{take[0] & last[0]}} & source[0]) | ({4{take[1] & last[1]}} & source[1]);

  // fields of the chosen target
  logic [31:0] source_data [2];
  logic        source_err [2];
  logic [2:0]  pick_engine [2];
  logic [6:0]  pick_xfer [2];
  logic [3:0]  pick_len [2];
  logic [2:0]  pick_ctx [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      source_data[b] = '0;
      source_err[b] = 1'b0;
      pick_engine[b] = '0;
      pick_xfer[b] = '0;
      pick_len[b] = '0;
      pick_ctx[b] = '0;
      for (int t = 0; t < 4; t++) begin
        source_data[b] = source_data[b] | ({32{source[b][t]}} & word_data[32*t +: 32]);
        source_err[b] = source_err[b] | (source[b][t] & idx_err[t]);
        pick_engine[b] = pick_engine[b] | ({3{pick[b][t]}} & idx_engine[3*t +: 3]);
        pick_xfer[b] = pick_xfer[b] | ({7{pick[b][t]}} & idx_xfer[7*t +: 7]);
        pick_len[b] = pick_len[b] | ({4{pick[b][t]}} & idx_len[4*t +: 4]);
        pick_ctx[b] = pick_ctx[b] | ({3{pick[b][t]}} & idx_ctx[3*t +: 3]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
      busy <= '0;
      stalled <= '0;
      push_valid <= '0;
      ev_push_word <= '0;
      ev_push_err <= '0;
      for (int b = 0; b < 2; b++) begin
        current[b] <= '0;
        remaining[b] <= '0;
      end
    end else begin
      if (take[~first_bus] & start[~first_bus]) begin
        pointer <= encode(pick[~first_bus]) + 2'd1;
      end else if (take[first_bus] & start[first_bus]) begin
        pointer <= encode(pick[first_bus]) + 2'd1;
      end
      for (int b = 0; b < 2; b++) begin
        if (take[b]) begin
          busy[b] <= ~last[b];
          current[b] <= source[b];
          remaining[b] <= busy[b] ? remaining[b] - 4'd1 : pick_len[b];
        end
        if (load[b]) begin
          push_valid[b] <= has_word[b];
        end
      end
      stalled <= push_valid & ~ready_sel;
      ev_push_word <= push_valid & ready_sel;
      ev_push_err <= push_valid & ready_sel & push_err;
    end
  end

  // output registers
  for (genvar b = 0; b < 2; b++) begin : g_output
    logic        word_clk;
    logic        burst_clk;
    logic [6:0]  xfer;
    logic        last_word;
    logic        error;
    logic [31:0] data;
    logic [2:0]  engine;
    logic [2:0]  ctx;
    logic [7:0]  select;

    cbus_clkgate u_word_gate (
      .clk     (clk),
      .en      (take[b]),
      .test_en (scan_en),
      .gclk    (word_clk)
    );

    cbus_clkgate u_burst_gate (
      .clk     (clk),
      .en      (take[b] & ~busy[b]),
      .test_en (scan_en),
      .gclk    (burst_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        xfer <= '0;
        last_word <= 1'b0;
        error <= 1'b0;
      end else begin
        xfer <= busy[b] ? xfer + 7'd1 : pick_xfer[b];
        last_word <= last[b];
        error <= last[b] & source_err[b];
      end
    end

    always_ff @(posedge word_clk) begin
      data <= source_data[b];
    end

    always_ff @(posedge burst_clk or negedge rst_n) begin
      if (!rst_n) begin
        engine <= '0;
        ctx <= '0;
        select <= '0;
      end else begin
        engine <= pick_engine[b];
        ctx <= pick_ctx[b];
        select <= 8'(1) << pick_engine[b];
      end
    end

    assign push_xfer[7*b +: 7] = xfer;
    assign push_last[b] = last_word;
    assign push_err[b] = error;
    assign push_data[32*b +: 32] = data;
    assign push_engine[3*b +: 3] = engine;
    assign push_ctx[3*b +: 3] = ctx;
    assign engine_select[b] = select;
  end

endmodule
