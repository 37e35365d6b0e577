module cbus_tb_ring
  import cbus_tb_pkg::*;
#(
  parameter logic [6:0] NODE = 7'd1,
  parameter int DELAY = 15
) (
  input  logic       clk,
  input  logic       rst_n,
  output logic       in_valid,
  output logic [7:0] in_data,
  input  logic       out_valid,
  input  logic [7:0] out_data
);

  longint tick = 0;
  longint out_tick [$];
  logic [7:0] out_byte [$];
  logic live = 1'b0;

  initial begin
    in_valid = 1'b0;
    in_data = 8'h00;
  end

  always @(negedge rst_n) begin
    live = 1'b1;
  end

  // every byte that leaves, with the ring cycle that sampled it
  always @(posedge clk) begin
    tick <= tick + 1;
    if (live) begin
      if (out_valid === 1'b1) begin
        out_tick.push_back(tick);
        out_byte.push_back(out_data);
      end else if (out_valid !== 1'b0) begin
        board::fail("ring_out_valid unknown");
      end else if (out_data !== 8'h00 && rst_n) begin
        board::fail($sformatf("ring_out_data %h while ring_out_valid is low", out_data));
      end
      if (!rst_n && out_valid !== 1'b0) begin
        board::fail("ring_out_valid high during ring reset");
      end
    end
  end

  // Inputs change 10 ns after the ring clock edge, away from the edge at which the node samples them,
  // because the node's clock passes a mux cell and would otherwise race the testbench.
  task automatic drive(logic valid, logic [7:0] data);
    @(posedge clk);
    #10;
    in_valid = valid;
    in_data = data;
  endtask

  task automatic send(logic [7:0] frame [7], output longint first);
    for (int i = 0; i < 7; i++) begin
      drive(1'b1, frame[i]);
      if (i == 0) begin
        first = tick;
      end
    end
    drive(1'b0, 8'h00);
  endtask

  // the seven bytes that left for a frame whose header was sampled at ring cycle first
  task automatic collect(longint first, output logic [7:0] frame [7], output int found);
    int waited;
    waited = 0;
    while (waited < DELAY + 20) begin
      @(posedge clk);
      waited++;
      found = 0;
      foreach (out_tick[i]) begin
        if (out_tick[i] >= first + DELAY && out_tick[i] < first + DELAY + 7) begin
          found++;
        end
      end
      if (found == 7) begin
        break;
      end
    end
    @(posedge clk);
    found = 0;
    foreach (out_tick[i]) begin
      if (out_tick[i] >= first + DELAY && out_tick[i] < first + DELAY + 7) begin
        frame[int'(out_tick[i] - first - DELAY)] = out_byte[i];
        found++;
      end
    end
    while (out_tick.size() > 0 && out_tick[0] < first + DELAY + 7) begin
      void'(out_tick.pop_front());
      void'(out_byte.pop_front());
    end
  endtask

  function automatic void build(logic write, logic [6:0] node, logic [7:0] addr, logic [31:0] data,
                                output logic [7:0] frame [7]);
    frame[0] = {write, node};
    frame[1] = addr;
    for (int i = 0; i < 4; i++) begin
      frame[2 + i] = write ? data[8*i +: 8] : 8'h00;
    end
    frame[6] = 8'h00;
  endfunction

  // one access to this node, with status 8'hff when no whole frame came back
  task automatic transfer(logic write, logic [7:0] addr, logic [31:0] wdata,
                          output logic [31:0] rdata, output logic [7:0] status);
    logic [7:0] frame [7];
    logic [7:0] answer [7];
    int found;
    longint first;
    build(write, NODE, addr, wdata, frame);
    send(frame, first);
    collect(first, answer, found);
    rdata = {answer[5], answer[4], answer[3], answer[2]};
    status = answer[6];
    if (found != 7) begin
      status = 8'hff;
    end else if (answer[0] !== frame[0] || answer[1] !== frame[1]) begin
      board::fail($sformatf("ring frame came back with header %h %h, sent %h %h", answer[0], answer[1],
                            frame[0], frame[1]));
    end else if (write && rdata !== wdata) begin
      board::fail($sformatf("ring write passed data %h on, sent %h", rdata, wdata));
    end
  endtask

  task automatic access(logic write, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                        output logic ok);
    logic [7:0] status;
    transfer(write, addr, wdata, rdata, status);
    ok = status[2:0] === 3'b001;
  endtask

  // a frame sent too soon after a ring reset, with the number of its bytes that came back
  task automatic early(logic write, logic [7:0] addr, logic [31:0] wdata, output int found,
                       output logic [7:0] status);
    logic [7:0] frame [7];
    logic [7:0] answer [7];
    longint first;
    build(write, NODE, addr, wdata, frame);
    send(frame, first);
    collect(first, answer, found);
    status = answer[6];
  endtask

  // frames for another node pass unchanged
  task automatic pass_through(logic [6:0] node);
    logic [7:0] frame [7];
    logic [7:0] answer [7];
    int found;
    longint first;
    build(1'b1, node, 8'h02, $urandom(), frame);
    frame[6] = 8'($urandom_range(255, 0));
    send(frame, first);
    collect(first, answer, found);
    if (found != 7 || answer != frame) begin
      board::fail($sformatf("frame for node %0d did not pass unchanged", node));
    end
  endtask

  // three frames back to back, where the third finds two held and must pass untouched
  task automatic three_frames(logic [31:0] data, output logic [7:0] status [3], output logic [31:0] rdata [3]);
    logic [7:0] frame [3][7];
    logic [7:0] answer [7];
    int found;
    longint first [3];
    build(1'b1, NODE, 8'h02, data, frame[0]);
    build(1'b0, NODE, 8'h02, 32'h0, frame[1]);
    build(1'b0, NODE, 8'h00, 32'h0, frame[2]);
    for (int f = 0; f < 3; f++) begin
      for (int i = 0; i < 7; i++) begin
        drive(1'b1, frame[f][i]);
        if (i == 0) begin
          first[f] = tick;
        end
      end
    end
    drive(1'b0, 8'h00);
    for (int f = 0; f < 3; f++) begin
      collect(first[f], answer, found);
      status[f] = found == 7 ? answer[6] : 8'hff;
      rdata[f] = {answer[5], answer[4], answer[3], answer[2]};
    end
  endtask

  function automatic string status_text(logic [7:0] status);
    if (status === 8'hff) begin
      return "none, the frame did not come back whole";
    end
    return $sformatf("%b (done %b, error %b, no register %b)", status[2:0], status[0], status[1], status[2]);
  endfunction

  // core cycles from a frame's first byte to its status byte leaving
  function automatic int frame_cycles(real core_period_ns, real ring_period_ns);
    return int'((DELAY + 8) * ring_period_ns / core_period_ns) + 1;
  endfunction

endmodule
