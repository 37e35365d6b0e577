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
  output logic         ev_push_err,
  output logic         ev_push_stall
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

  logic [1:0] pointer;
  logic [1:0] busy;
  logic [1:0] current [2];
  logic [3:0] remaining [2];
  logic [7:0] engine_select [2];
  logic [1:0] stalled;

  // bus state
  logic [1:0] ready_sel;
  logic [1:0] load;
  logic [3:0] in_use;
  logic [3:0] candidate;
  logic       first_bus;
  logic       first_free;
  logic [3:0] first_pick;
  logic [3:0] second_pick;
  logic [3:0] pick_onehot [2];
  logic [1:0] pick [2];
  logic [1:0] start;
  logic [1:0] source [2];
  logic [1:0] has_word;
  logic [1:0] take;
  logic [1:0] last;

  for (genvar t = 0; t < 4; t++) begin : g_target
    assign in_use[t] = (busy[0] & (current[0] == 2'(t))) | (busy[1] & (current[1] == 2'(t)));
  end

  assign candidate = idx_valid & word_valid & ~in_use;

  // The bus whose word moved in the last cycle chooses first, so that an
  // engine that holds its ready low does not keep a target from the other bus.
  assign first_bus = stalled[0] & ~stalled[1];
  assign first_free = ~busy[first_bus];
  assign first_pick = first_from(candidate, pointer);
  assign second_pick = first_from(candidate & ~(first_free ? first_pick : 4'd0), pointer);
  assign pick_onehot[0] = first_bus ? second_pick : first_pick;
  assign pick_onehot[1] = first_bus ? first_pick : second_pick;

  for (genvar b = 0; b < 2; b++) begin : g_select
    assign ready_sel[b] = |(push_ready[8*b +: 8] & engine_select[b]);
    assign load[b] = ~push_valid[b] | ready_sel[b];
    assign pick[b] = encode(pick_onehot[b]);
    assign start[b] = ~busy[b] & (pick_onehot[b] != 4'd0);
    assign source[b] = busy[b] ? current[b] : pick[b];
    assign has_word[b] = busy[b] ? word_valid[current[b]] : start[b];
    assign take[b] = load[b] & has_word[b];
    assign last[b] = busy[b] ? remaining[b] == 4'd1 : idx_len[4*pick[b] +: 4] == 4'd0;
  end

  always_comb begin
    word_pop = '0;
    idx_pop = '0;
    for (int b = 0; b < 2; b++) begin
      word_pop[source[b]] = word_pop[source[b]] | take[b];
      idx_pop[source[b]] = idx_pop[source[b]] | (take[b] & last[b]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
      busy <= '0;
      stalled <= '0;
      push_valid <= '0;
      ev_push_word <= '0;
      ev_push_err <= 1'b0;
      ev_push_stall <= 1'b0;
      for (int b = 0; b < 2; b++) begin
        current[b] <= '0;
        remaining[b] <= '0;
      end
    end else begin
      if (take[~first_bus] & start[~first_bus]) begin
        pointer <= pick[~first_bus] + 2'd1;
      end else if (take[first_bus] & start[first_bus]) begin
        pointer <= pick[first_bus] + 2'd1;
      end
      for (int b = 0; b < 2; b++) begin
        if (take[b]) begin
          busy[b] <= ~last[b];
          current[b] <= source[b];
          remaining[b] <= busy[b] ? remaining[b] - 4'd1 : idx_len[4*pick[b] +: 4];
        end
        if (load[b]) begin
          push_valid[b] <= has_word[b];
        end
      end
      stalled <= push_valid & ~ready_sel;
      ev_push_word <= push_valid & ready_sel;
      ev_push_err <= |(push_valid & ready_sel & push_err);
      ev_push_stall <= |(push_valid & ~ready_sel);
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
        xfer <= busy[b] ? xfer + 7'd1 : idx_xfer[7*pick[b] +: 7];
        last_word <= last[b];
        error <= last[b] & idx_err[source[b]];
      end
    end

    always_ff @(posedge word_clk) begin
      data <= word_data[32*source[b] +: 32];
    end

    always_ff @(posedge burst_clk or negedge rst_n) begin
      if (!rst_n) begin
        engine <= '0;
        ctx <= '0;
        select <= '0;
      end else begin
        engine <= idx_engine[3*pick[b] +: 3];
        ctx <= idx_ctx[3*pick[b] +: 3];
        select <= 8'(1) << idx_engine[3*pick[b] +: 3];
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
