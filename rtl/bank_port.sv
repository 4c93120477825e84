// Bank port
module bank_port
  import vcat_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic scan_mode,

  // Full words from the write stage
  input  logic push,
  input  logic [10:0] push_addr,
  input  logic [63:0] push_data,
  output logic [2:0] room,

  // Reserved read at R2, byte out at R4
  input  logic read,
  input  logic [10:0] read_addr,
  input  logic [2:0] lane,
  output logic [7:0] lane_data
);

  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] count;
  logic pop;
  logic [WRITE_QUEUE_DEPTH-1:0][10:0] queue_addr;
  logic [WRITE_QUEUE_DEPTH-1:0][63:0] queue_data;
  logic [63:0] bank_rdata;
  logic [63:0] capture;

  // Serve the reserved read first, otherwise write the oldest word
  assign pop = (count != 3'd0) & ~read;

  // Tell the scheduler how many of the two cycles before a read reaches the bank must be free: room[n] when the queue
  // holds n words or fewer
  assign room[0] = (count == 3'd0);
  assign room[1] = (count <= 3'd1);
  assign room[2] = (count <= 3'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count + {2'b00, push} - {2'b00, pop};
    end
  end

  // Queue entries, each on its own clock gate
  for (genvar i = 0; i < WRITE_QUEUE_DEPTH; i++) begin : entry
    logic load;
    logic entry_clk;

    assign load = push & (tail == 2'(i));

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(load),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [10:0] addr_q;
    logic [63:0] data_q;

    always_ff @(posedge entry_clk) begin
      addr_q <= push_addr;
      data_q <= push_data;
    end

    assign queue_addr[i] = addr_q;
    assign queue_data[i] = data_q;
  end

  bank_sram u_bank_sram (
    .clk(clk),
    .scan_mode(scan_mode),
    .read(read),
    .write(pop),
    .addr(read ? read_addr : queue_addr[head]),
    .wdata(queue_data[head]),
    .rdata(bank_rdata)
  );

  // Capture beside the pins on every edge, with no clock gate
  always_ff @(posedge clk) begin
    capture <= bank_rdata;
  end

  // Select the byte of the read
  assign lane_data = capture[lane*8 +: 8];

  // Tell whether a queued word has the given address
  function automatic logic queued(input logic [10:0] address);
    logic [1:0] place;
    queued = 1'b0;
    for (int i = 0; i < WRITE_QUEUE_DEPTH; i++) begin
      place = 2'(i) - head;
      queued = queued | (({1'b0, place} < count) & (queue_addr[i] == address));
    end
  endfunction

  // Check the queue never takes a word while full
  assert property (@(posedge clk) disable iff (!rst_n) !push || (count != 3'(WRITE_QUEUE_DEPTH)))
    else $error("bank_port: write queue overflow");

  // Check a read never finds its word still in the queue
  assert property (@(posedge clk) disable iff (!rst_n) !read || !queued(read_addr))
    else $error("bank_port: read of a queued word");

endmodule
