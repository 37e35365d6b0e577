module cbus_cmd_queue
  import cbus_pkg::*;
#(
  parameter int TARGET = 0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_en,
  input  logic [1:0]      bus_valid,
  input  logic [3:0]      bus_target,
  input  cq_entry_t [1:0] bus_entry,
  input  logic            pop,
  output logic            head_valid,
  output cq_entry_t       head
);

  localparam int COUNT_BITS = $clog2(CQ_DEPTH + 1);

  logic write0;
  logic write1;

  assign write0 = bus_valid[0] & (bus_target[1:0] == 2'(TARGET));
  assign write1 = bus_valid[1] & (bus_target[3:2] == 2'(TARGET));

  // one-hot pointers
  logic [CQ_DEPTH-1:0] write_ptr;
  logic [CQ_DEPTH-1:0] read_ptr;
  logic [CQ_DEPTH-1:0] write_ptr_plus1;
  logic [CQ_DEPTH-1:0] write_ptr_plus2;
  logic [CQ_DEPTH-1:0] read_ptr_plus1;
  logic [COUNT_BITS-1:0] count;

  assign write_ptr_plus1 = {write_ptr[CQ_DEPTH-2:0], write_ptr[CQ_DEPTH-1]};
  assign write_ptr_plus2 = {write_ptr[CQ_DEPTH-3:0], write_ptr[CQ_DEPTH-1:CQ_DEPTH-2]};
  assign read_ptr_plus1 = {read_ptr[CQ_DEPTH-2:0], read_ptr[CQ_DEPTH-1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= CQ_DEPTH'(1);
      read_ptr <= CQ_DEPTH'(1);
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (write0 & write1) begin
        write_ptr <= write_ptr_plus2;
      end else if (write0 | write1) begin
        write_ptr <= write_ptr_plus1;
      end
      if (pop) begin
        read_ptr <= read_ptr_plus1;
      end
      count <= count + COUNT_BITS'(write0) + COUNT_BITS'(write1) - COUNT_BITS'(pop);
      head_valid <= write0 | write1 | (count >= COUNT_BITS'(2)) | (head_valid & ~pop);
    end
  end

  // entry banks
  // Bus 1 lands one entry after bus 0 when both write this queue in one cycle.
  cq_entry_t entry [CQ_DEPTH];

  for (genvar i = 0; i < CQ_DEPTH; i++) begin : g_entry
    localparam int PREV = (i + CQ_DEPTH - 1) % CQ_DEPTH;
    logic from_bus0;
    logic from_bus1;
    logic entry_clk;
    cq_entry_t stored;

    assign from_bus0 = write0 & write_ptr[i];
    assign from_bus1 = write1 & (write0 ? write_ptr[PREV] : write_ptr[i]);

    cbus_clkgate u_entry_gate (
      .clk(clk),
      .en(from_bus0 | from_bus1),
      .test_en(test_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= from_bus0 ? bus_entry[0] : bus_entry[1];
    end

    assign entry[i] = stored;
  end

  // head from the read pointer
  always_comb begin
    head = '0;
    for (int i = 0; i < CQ_DEPTH; i++) begin
      head = head | (entry[i] & {CQ_ENTRY_BITS{read_ptr[i]}});
    end
  end

endmodule
