module cbus_tb_copro
  import cbus_tb_pkg::*;
#(
  parameter int TARGET = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        edge_en,
  input  logic        cmd_valid,
  input  logic [3:0]  cmd_op,
  input  logic [3:0]  cmd_len,
  input  logic [31:0] cmd_addr,
  input  logic [11:0] cmd_arg,
  input  logic        wr_valid,
  input  logic [31:0] wr_data,
  input  logic        wr_last,
  output logic        cmd_credit,
  output logic        wr_credit,
  output logic        push_valid,
  output logic [31:0] push_data,
  output logic        push_err
);

  typedef struct {
    logic write;
    logic credited;
    logic [3:0] len;
    logic [31:0] addr;
    burst result;
  } job_t;

  typedef struct {
    burst result;
    int index;
    logic [31:0] data;
    logic err;
    longint due;
  } word_t;

  job_t jobs [$];
  logic [32:0] write_words [$];
  word_t schedule [$];
  logic [31:0] memory [logic [31:0]];
  int word_index;
  int cmd_credits_owed;
  int cmd_credits_held;
  int wr_credits_owed;
  longint tick;
  longint last_due;
  int write_commands;
  int write_bursts;
  logic in_burst;
`ifdef CBUS_TB_COMMAND_LAG
  logic [52:0] late_commands [$];
`endif

  function automatic int chance(int pct);
    return int'($urandom_range(99, 0) < pct);
  endfunction

  function automatic logic [31:0] read_word(logic [31:0] addr);
    if (memory.exists(addr)) begin
      return memory[addr];
    end
    return fresh_word(TARGET, addr);
  endfunction

  function automatic void clear();
    jobs.delete();
    write_words.delete();
    schedule.delete();
    word_index = 0;
    cmd_credits_owed = 0;
    cmd_credits_held = 0;
    wr_credits_owed = 0;
    last_due = 0;
    write_commands = 0;
    write_bursts = 0;
    in_burst = 1'b0;
`ifdef CBUS_TB_COMMAND_LAG
    late_commands.delete();
`endif
  endfunction

  initial begin
    cmd_credit = 1'b0;
    wr_credit = 1'b0;
    push_valid = 1'b0;
    push_data = '0;
    push_err = 1'b0;
    tick = 0;
    clear();
  end

  // the chip resets the coprocessors with the core
  always @(negedge rst_n) begin
    clear();
    cmd_credit <= 1'b0;
    wr_credit <= 1'b0;
    push_valid <= 1'b0;
    push_err <= 1'b0;
  end

  always @(posedge clk) begin
    job_t job;
    word_t word;
    logic [32:0] incoming;
    logic [52:0] command_port;
    burst result;
    if (board::live && rst_n && edge_en) begin
      tick++;
      command_port = {cmd_valid, cmd_op, cmd_len, cmd_addr, cmd_arg};
`ifdef CBUS_TB_COMMAND_LAG
      // bad input: the model sees every command this many target cycles late
      late_commands.push_back(command_port);
      command_port = late_commands.size() > `CBUS_TB_COMMAND_LAG ? late_commands.pop_front() : '0;
`endif

      // A write's first word must come in a later target cycle than its command, so only the
      // commands of earlier edges count here.
      if (wr_valid && !in_burst) begin
        assert (write_commands > write_bursts)
          else $error("target %0d: first word %h of write %0d came before its command on T_cmd_valid",
                      TARGET, wr_data, write_bursts + 1);
        write_bursts++;
      end
      if (wr_valid) begin
        in_burst = !wr_last;
      end
      if (command_port[52] && command_port[48]) begin
        write_commands++;
      end

      // ports loaded at the previous edge of this clock
      if (command_port[52]) begin
        if (cmd_credits_held >= CMD_CREDITS) begin
          board::fail($sformatf("target %0d: command without credit", TARGET));
        end
        cmd_credits_held++;
        result = board::copro_command(TARGET, command_port[51:48], command_port[47:44], command_port[43:12],
                                      command_port[11:0]);
        job.write = command_port[48];
        job.credited = knobs::early_credit[TARGET];
        if (job.credited) begin
          cmd_credits_owed++;
        end
        job.len = command_port[47:44];
        job.addr = command_port[43:12];
        job.result = result;
        jobs.push_back(job);
      end
      if (wr_valid) begin
        if (write_words.size() + wr_credits_owed >= WR_CREDITS) begin
          board::fail($sformatf("target %0d: write data without credit", TARGET));
        end
        board::copro_write_word(TARGET, wr_data, wr_last);
        write_words.push_back({wr_last, wr_data});
      end

      // one command step per cycle of this clock
      if (jobs.size() > 0 && chance(knobs::copro_rate_pct[TARGET]) != 0) begin
        job = jobs[0];
        if (job.write) begin
          if (write_words.size() > 0) begin
            incoming = write_words.pop_front();
            memory[job.addr + 32'(word_index)] = incoming[31:0];
            wr_credits_owed++;
            if (incoming[32] !== (word_index == int'(job.len))) begin
              board::fail($sformatf("target %0d: wr_last on word %0d of a %0d-word write",
                                    TARGET, word_index, int'(job.len) + 1));
            end
            if (word_index == int'(job.len)) begin
              word_index = 0;
              void'(jobs.pop_front());
              if (!job.credited) begin
                cmd_credits_owed++;
              end
            end else begin
              word_index++;
            end
          end
        end else if (schedule.size() < 16) begin
          void'(jobs.pop_front());
          if (!job.credited) begin
            cmd_credits_owed++;
          end
          for (int i = 0; i <= int'(job.len); i++) begin
            word.result = job.result;
            word.index = i;
            word.data = read_word(job.addr + 32'(i));
            word.err = chance(knobs::err_pct) != 0;
            word.due = tick + knobs::read_latency[TARGET];
            if (word.due <= last_due) begin
              word.due = last_due + 1;
            end
            last_due = word.due;
            if (job.result != null) begin
              job.result.data[i] = word.data;
            end
            schedule.push_back(word);
          end
        end
      end

      // one pushed word per cycle, in command order
      if (schedule.size() > 0 && schedule[0].due <= tick) begin
        word = schedule.pop_front();
        push_valid <= 1'b1;
        push_data <= word.data;
        push_err <= word.err;
        if (word.result != null) begin
          word.result.produced = word.index + 1;
          word.result.produced_cycle[word.index] = board::cycle;
          if (word.err) begin
            word.result.err = 1'b1;
          end
        end
      end else begin
        push_valid <= 1'b0;
        push_err <= 1'b0;
      end

      // one credit of each kind per cycle
      cmd_credit <= 1'b0;
      wr_credit <= 1'b0;
      if (cmd_credits_owed > 0 && chance(knobs::credit_rate_pct[TARGET]) != 0) begin
        cmd_credits_owed--;
        cmd_credits_held--;
        cmd_credit <= 1'b1;
      end
      if (wr_credits_owed > 0 && chance(knobs::credit_rate_pct[TARGET]) != 0) begin
        wr_credits_owed--;
        wr_credit <= 1'b1;
      end
    end
  end

  function automatic void describe();
    if (!idle()) begin
      $display("  target %0d holds %0d commands, %0d write words, %0d words to push, owes %0d and %0d credits",
               TARGET, jobs.size(), write_words.size(), schedule.size(), cmd_credits_owed, wr_credits_owed);
    end
  endfunction

  function automatic logic idle();
    return jobs.size() == 0 && write_words.size() == 0 && schedule.size() == 0;
  endfunction

endmodule
