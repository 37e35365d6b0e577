module cbus_ring_node #(
  parameter logic [6:0] NODE = 7'd1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        req,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err,
  input  logic        ack_nr
);

  // Ring cycles from input pin to output pin for every frame. Fourteen covers
  // a read that waits for the whole handshake of a write just ahead of it.
  localparam int DELAY = 14;
  localparam logic [2:0] STATUS_BYTE = 3'd6;

  // input capture
  logic       in_valid;
  logic [7:0] in_data;
  logic [2:0] in_pos;
  logic       in_live;

  // in_valid resets high so that hunt below waits for a low byte captured
  // after the reset, not for the reset value itself.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b1;
      in_pos <= 3'd0;
    end else begin
      in_valid <= ring_in_valid;
      in_pos <= (in_live & (in_pos != STATUS_BYTE)) ? in_pos + 3'd1 : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
  end

  // After a reset, bytes are dropped until ring_in_valid has been low once,
  // so that a frame cut by the reset release is discarded whole.
  logic hunt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hunt <= 1'b1;
    end else if (!in_valid) begin
      hunt <= 1'b0;
    end
  end

  assign in_live = in_valid & ~hunt;

  // frame table
  logic [1:0]       entry_valid;
  logic [1:0]       entry_ready;
  logic [1:0]       entry_write;
  logic [1:0]       entry_err;
  logic [1:0]       entry_nr;
  logic [1:0][7:0]  entry_addr;
  logic [1:0][31:0] entry_data;
  logic             alloc_ptr;
  logic             launch_ptr;
  logic             out_ptr;
  logic             frame_mine;
  logic             header_mine;
  logic             alloc;

  assign header_mine = in_live & (in_pos == 3'd0) & (in_data[6:0] == NODE);
  assign alloc = header_mine & ~entry_valid[alloc_ptr];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_mine <= 1'b0;
    end else if (in_live & (in_pos == 3'd0)) begin
      frame_mine <= alloc;
    end
  end

  // handshake
  logic ack_seen;
  logic launch;
  logic capture;

  cbus_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ack),
    .q(ack_seen)
  );

  assign launch = ~req & ~ack_seen & entry_ready[launch_ptr];
  assign capture = req & ack_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (launch) begin
      req <= 1'b1;
    end else if (capture) begin
      req <= 1'b0;
    end
  end

  // The request fields have no reset, so that a ring reset cannot change
  // them while the core side may still be sampling.
  always_ff @(posedge clk) begin
    if (launch) begin
      req_write <= entry_write[launch_ptr];
      req_addr <= entry_addr[launch_ptr];
      req_wdata <= entry_data[launch_ptr];
    end
  end

  // delay line
  logic [DELAY-1:1]      line_valid;
  logic [DELAY-1:1]      line_tag;
  logic [DELAY-1:1][7:0] line_data;
  logic                  tail_valid;
  logic                  tail_tag;
  logic [7:0]            tail_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[DELAY-2:1], in_live};
    end
  end

  always_ff @(posedge clk) begin
    line_tag <= {line_tag[DELAY-2:1], alloc};
    line_data <= {line_data[DELAY-2:1], in_data};
  end

  assign tail_valid = line_valid[DELAY-1];
  assign tail_tag = line_tag[DELAY-1];
  assign tail_data = line_data[DELAY-1];

  // output side
  logic [2:0] tail_pos;
  logic       tail_mine;
  logic       put_data;
  logic       put_status;
  logic [1:0] byte_index;
  logic [7:0] entry_byte;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_pos <= 3'd0;
      tail_mine <= 1'b0;
    end else begin
      tail_pos <= (tail_valid & (tail_pos != STATUS_BYTE)) ? tail_pos + 3'd1 : 3'd0;
      if (tail_valid & (tail_pos == 3'd0)) begin
        tail_mine <= tail_tag;
      end
    end
  end

  assign put_data = tail_valid & tail_mine & (tail_pos >= 3'd2) & (tail_pos <= 3'd5) & ~entry_write[out_ptr];
  assign put_status = tail_valid & tail_mine & (tail_pos == STATUS_BYTE);
  assign byte_index = tail_pos[1:0] - 2'd2;
  assign entry_byte = entry_data[out_ptr][8*byte_index +: 8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= tail_valid;
      if (put_data) begin
        ring_out_data <= entry_byte;
      end else if (put_status) begin
        ring_out_data <= {tail_data[7:3], entry_nr[out_ptr], entry_err[out_ptr], 1'b1};
      end else if (tail_valid) begin
        ring_out_data <= tail_data;
      end else begin
        ring_out_data <= 8'd0;
      end
    end
  end

  // table pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_ptr <= 1'b0;
      launch_ptr <= 1'b0;
      out_ptr <= 1'b0;
    end else begin
      alloc_ptr <= alloc_ptr ^ alloc;
      launch_ptr <= launch_ptr ^ capture;
      out_ptr <= out_ptr ^ put_status;
    end
  end

  // table entries
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic        here_alloc;
    logic        here_fill;
    logic        here_launch;
    logic        here_capture;
    logic        here_free;
    logic        valid;
    logic        ready;
    logic        write;
    logic        err;
    logic        nr;
    logic [7:0]  addr;
    logic [31:0] data;

    assign here_alloc = alloc & (alloc_ptr == 1'(i));
    assign here_fill = frame_mine & in_live & (alloc_ptr != 1'(i));
    assign here_launch = launch & (launch_ptr == 1'(i));
    assign here_capture = capture & (launch_ptr == 1'(i));
    assign here_free = put_status & (out_ptr == 1'(i));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
        ready <= 1'b0;
      end else begin
        if (here_alloc) begin
          valid <= 1'b1;
        end else if (here_free) begin
          valid <= 1'b0;
        end
        if (here_alloc | here_launch) begin
          ready <= 1'b0;
        end else if (here_fill & (in_pos == (write ? 3'd5 : 3'd1))) begin
          ready <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (here_alloc) begin
        write <= in_data[7];
      end
      if (here_fill & (in_pos == 3'd1)) begin
        addr <= in_data;
      end
      if (here_capture) begin
        err <= ack_err;
        nr <= ack_nr;
      end
    end

    for (genvar b = 0; b < 4; b++) begin : g_byte
      always_ff @(posedge clk) begin
        if (here_fill & write & (in_pos == 3'(b + 2))) begin
          data[8*b +: 8] <= in_data;
        end else if (here_capture & ~req_write) begin
          data[8*b +: 8] <= ack_rdata[8*b +: 8];
        end
      end
    end

    assign entry_valid[i] = valid;
    assign entry_ready[i] = ready;
    assign entry_write[i] = write;
    assign entry_err[i] = err;
    assign entry_nr[i] = nr;
    assign entry_addr[i] = addr;
    assign entry_data[i] = data;
  end

endmodule
