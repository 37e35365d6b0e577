module cbus_cmd_arb
  import cbus_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  req_valid,
  input  logic [15:0] req_target,
  input  logic [7:0]  req_write,
  input  logic [3:0]  cq_pop,
  input  logic        pull_issue,
  output logic [1:0]  grant_valid,
  output logic [5:0]  grant_engine,
  output logic [7:0]  grant,
  output logic [3:0]  full_wait
);

  localparam int CREDIT_BITS = $clog2(CQ_DEPTH + 1);
  localparam int PULL_BITS = $clog2(PULL_LIST_DEPTH + 1);

  function automatic logic [7:0] lowest_set(input logic [7:0] bits);
    logic [7:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
    return bits & ~below;
  endfunction

  function automatic logic [7:0] highest_set(input logic [7:0] bits);
    logic [7:0] above;
    above[7] = 1'b0;
    for (int i = 6; i >= 0; i--) begin
      above[i] = above[i+1] | bits[i+1];
    end
    return bits & ~above;
  endfunction

  // credit change, one-hot: +1, 0, -1 or -2
  localparam int STEP_UP = 0;
  localparam int STEP_KEEP = 1;
  localparam int STEP_DOWN1 = 2;
  localparam int STEP_DOWN2 = 3;

  function automatic logic [3:0] credit_step(input logic take0, input logic take1, input logic back);
    logic [3:0] step;
    step[STEP_UP] = ~take0 & ~take1 & back;
    step[STEP_KEEP] = (~take0 & ~take1 & ~back) | ((take0 ^ take1) & back);
    step[STEP_DOWN1] = ((take0 ^ take1) & ~back) | (take0 & take1 & back);
    step[STEP_DOWN2] = take0 & take1 & ~back;
    return step;
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] onehot);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 0; i < 8; i++) begin
      index = index | (3'(i) & {3{onehot[i]}});
    end
    return index;
  endfunction

  logic [CREDIT_BITS-1:0] credit [4];
  logic [3:0] credit_ge1;
  logic [3:0] credit_ge2;
  logic [PULL_BITS-1:0] pull_credit;
  logic pull_ge1;
  logic pull_ge2;
  logic [7:0] mask [4];
  logic [7:0] at_or_above;

  // requests by target
  logic [7:0] request;
  logic [7:0] target_hit [4];
  logic [7:0] credit_ok;
  logic [7:0] masked;
  logic [3:0] clear_waiting;
  logic [7:0] eligible;

  // An engine granted in the last cycle still shows a full holding register,
  // so its request is ignored for that cycle.
  assign request = req_valid & ~grant;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int e = 0; e < 8; e++) begin
        target_hit[t][e] = (req_target[2*e +: 2] == 2'(t));
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      clear_waiting[t] = |(request & target_hit[t] & ~mask[t]);
    end
    for (int e = 0; e < 8; e++) begin
      credit_ok[e] = 1'b0;
      masked[e] = 1'b0;
      for (int t = 0; t < 4; t++) begin
        credit_ok[e] = credit_ok[e] | (target_hit[t][e] & credit_ge1[t]);
        masked[e] = masked[e] | (target_hit[t][e] & mask[t][e] & clear_waiting[t]);
      end
    end
  end

  assign eligible = request & credit_ok & ~masked & (~req_write | {8{pull_ge1}});

  // two searches, bus 0 up from the pointer, bus 1 down from below it
  logic [7:0] upper;
  logic [7:0] lower;
  logic [7:0] pick0;
  logic [7:0] pick1;

  assign upper = eligible & at_or_above;
  assign lower = eligible & ~at_or_above;
  assign pick0 = (|upper) ? lowest_set(upper) : lowest_set(eligible);
  assign pick1 = (|lower) ? highest_set(lower) : highest_set(eligible);

  // bus 1 drop rules
  logic [3:0] target0;
  logic [3:0] target1;
  logic write0;
  logic write1;
  logic same_engine;
  logic same_target_short;
  logic both_write_short;
  logic valid0;
  logic valid1;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      target0[t] = |(pick0 & target_hit[t]);
      target1[t] = |(pick1 & target_hit[t]);
    end
  end

  assign write0 = |(pick0 & req_write);
  assign write1 = |(pick1 & req_write);
  assign same_engine = |(pick0 & pick1);
  assign same_target_short = |(target0 & target1 & ~credit_ge2);
  assign both_write_short = write0 & write1 & ~pull_ge2;
  assign valid0 = |eligible;
  assign valid1 = valid0 & ~same_engine & ~same_target_short & ~both_write_short;

  logic [7:0] granted;

  assign granted = (pick0 & {8{valid0}}) | (pick1 & {8{valid1}});

  // queue credits
  // Every candidate value and its flags are formed from the register, so that the
  // grants only drive the final select.
  logic [CREDIT_BITS-1:0] credit_next [4];
  logic [3:0] credit_ge1_next;
  logic [3:0] credit_ge2_next;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic [3:0] step;
      logic ge3;
      logic ge4;
      step = credit_step(valid0 & target0[t], valid1 & target1[t], cq_pop[t]);
      ge3 = (credit[t] >= CREDIT_BITS'(3));
      ge4 = (credit[t] >= CREDIT_BITS'(4));
      credit_next[t] = ({CREDIT_BITS{step[STEP_UP]}} & (credit[t] + CREDIT_BITS'(1)))
                     | ({CREDIT_BITS{step[STEP_KEEP]}} & credit[t])
                     | ({CREDIT_BITS{step[STEP_DOWN1]}} & (credit[t] - CREDIT_BITS'(1)))
                     | ({CREDIT_BITS{step[STEP_DOWN2]}} & (credit[t] - CREDIT_BITS'(2)));
      credit_ge1_next[t] = step[STEP_UP]
                         | (step[STEP_KEEP] & credit_ge1[t])
                         | (step[STEP_DOWN1] & credit_ge2[t])
                         | (step[STEP_DOWN2] & ge3);
      credit_ge2_next[t] = (step[STEP_UP] & credit_ge1[t])
                         | (step[STEP_KEEP] & credit_ge2[t])
                         | (step[STEP_DOWN1] & ge3)
                         | (step[STEP_DOWN2] & ge4);
    end
  end

  // pull credit
  logic [PULL_BITS-1:0] pull_next;
  logic pull_ge1_next;
  logic pull_ge2_next;

  always_comb begin
    logic [3:0] step;
    logic ge3;
    logic ge4;
    step = credit_step(valid0 & write0, valid1 & write1, pull_issue);
    ge3 = (pull_credit >= PULL_BITS'(3));
    ge4 = (pull_credit >= PULL_BITS'(4));
    pull_next = ({PULL_BITS{step[STEP_UP]}} & (pull_credit + PULL_BITS'(1)))
              | ({PULL_BITS{step[STEP_KEEP]}} & pull_credit)
              | ({PULL_BITS{step[STEP_DOWN1]}} & (pull_credit - PULL_BITS'(1)))
              | ({PULL_BITS{step[STEP_DOWN2]}} & (pull_credit - PULL_BITS'(2)));
    pull_ge1_next = step[STEP_UP]
                  | (step[STEP_KEEP] & pull_ge1)
                  | (step[STEP_DOWN1] & pull_ge2)
                  | (step[STEP_DOWN2] & ge3);
    pull_ge2_next = (step[STEP_UP] & pull_ge1)
                  | (step[STEP_KEEP] & pull_ge2)
                  | (step[STEP_DOWN1] & ge3)
                  | (step[STEP_DOWN2] & ge4);
  end

  // fairness mask
  // A target's mask is cleared once no waiting requester of it is left unmasked.
  logic [7:0] mask_next [4];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      if (|(request & target_hit[t] & ~mask[t] & ~granted)) begin
        mask_next[t] = mask[t] | (granted & target_hit[t]);
      end else begin
        mask_next[t] = 8'h00;
      end
    end
  end

  // pointer as a thermometer of the positions at or above it
  logic [7:0] at_or_above_next;

  always_comb begin
    logic passed;
    passed = pick0[7];
    for (int i = 0; i < 8; i++) begin
      at_or_above_next[i] = passed;
      passed = passed | pick0[i];
    end
  end

  // state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < 4; t++) begin
        credit[t] <= CREDIT_BITS'(CQ_DEPTH);
        mask[t] <= 8'h00;
      end
      credit_ge1 <= 4'hf;
      credit_ge2 <= 4'hf;
      pull_credit <= PULL_BITS'(PULL_LIST_DEPTH);
      pull_ge1 <= 1'b1;
      pull_ge2 <= 1'b1;
      at_or_above <= 8'hff;
      grant_valid <= 2'b00;
      grant_engine <= 6'd0;
      grant <= 8'h00;
      full_wait <= 4'h0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        credit[t] <= credit_next[t];
        mask[t] <= mask_next[t];
        full_wait[t] <= ~credit_ge1[t] & |(request & target_hit[t]);
      end
      credit_ge1 <= credit_ge1_next;
      credit_ge2 <= credit_ge2_next;
      pull_credit <= pull_next;
      pull_ge1 <= pull_ge1_next;
      pull_ge2 <= pull_ge2_next;
      if (valid0) begin
        at_or_above <= at_or_above_next;
      end
      grant_valid <= {valid1, valid0};
      grant_engine <= {encode(pick1), encode(pick0)};
      grant <= granted;
    end
  end

endmodule
