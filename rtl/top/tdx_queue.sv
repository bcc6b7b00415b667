// ==========================================================================
// tdx_queue.sv: agent queue, two banks and read prefetch
// ==========================================================================

module tdx_queue import tdx_pkg::*; (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst_n,
  input  logic         agt_rst_n,

  // write from the switch, flit one cycle ahead
  input  logic [255:0] write_flit,
  input  logic         write_valid,
  input  logic [1:0]   write_port,

  // agent read port
  output logic         agt_valid,
  input  logic         agt_ready,
  output logic [255:0] agt_flit,
  output logic [23:0]  agt_tag,

  // to clock and credit control
  output logic         empty,
  output logic         take_q,
  output logic [1:0]   take_port_q,
  output logic [1:0]   take_class_q
);

  localparam int HALF  = QDEPTH / 2;
  localparam int IW    = $clog2(QDEPTH);
  localparam int BW    = $clog2(HALF);
  localparam int DEPTH = 4;
  localparam int SW    = $clog2(DEPTH);

  // --------------------------------------------------------------------------
  // Bank schedule
  // --------------------------------------------------------------------------

  // A write takes its bank for the cycle. The other bank reads if it holds
  // the next flit, and without a write both banks read. The schedule uses
  // only registered counts, so agt_ready stays off the bank pins.
  logic [IW:0]      write_ptr_q;
  logic [IW:0]      read_ptr_q;
  logic [IW:0]      stored_q;
  logic             stored_one_q;
  logic             stored_two_q;
  logic [DEPTH-1:0] room_q;
  logic             write_bank;
  logic             read_first;
  logic             read_second;
  logic [1:0]       fetch;

  assign write_bank  = write_ptr_q[0];
  assign read_first  = stored_one_q && room_q[0] && !(write_valid && write_bank == read_ptr_q[0]);
  assign read_second = read_first && stored_two_q && room_q[1] && !write_valid;
  assign fetch       = 2'(read_first) + 2'(read_second);

  // Input register beside the banks, so the bank pins see only local wires
  logic [255:0] input_flit_q;

  always_ff @(posedge gclk) begin
    input_flit_q <= write_flit;
  end

  logic [1:0][BW-1:0] read_addr;
  logic [1:0]         bank_ce;
  logic [1:0]         bank_we;
  logic [1:0][BW-1:0] bank_addr;
  logic [1:0][255:0]  bank_rdata;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_addr[b] = read_ptr_q[IW-1:1] + BW'(read_ptr_q[0] && b == 0);
      bank_we[b]   = write_valid && write_bank == b;
      bank_ce[b]   = bank_we[b] || ((read_ptr_q[0] == b) ? read_first : read_second);
      bank_addr[b] = bank_we[b] ? write_ptr_q[IW-1:1] : read_addr[b];
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    tdx_ram64x256 u_bank (
      .clk   (gclk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (input_flit_q),
      .rdata (bank_rdata[b])
    );
  end

  // --------------------------------------------------------------------------
  // Pointers and counts
  // --------------------------------------------------------------------------

  logic [IW:0] stored_next;
  logic [1:0]  fetch_q;
  logic [SW-1:0] fetch_slot_q;
  logic        out_valid_q;

  assign stored_next = stored_q + (IW+1)'(write_valid) - (IW+1)'(fetch);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      write_ptr_q  <= '0;
      read_ptr_q   <= '0;
      stored_q     <= '0;
      stored_one_q <= 1'b0;
      stored_two_q <= 1'b0;
      fetch_q      <= '0;
    end else begin
      write_ptr_q  <= write_ptr_q + (IW+1)'(write_valid);
      read_ptr_q   <= read_ptr_q + (IW+1)'(fetch);
      stored_q     <= stored_next;
      stored_one_q <= stored_next != '0;
      stored_two_q <= stored_next > (IW+1)'(1);
      fetch_q      <= fetch;
    end
  end

  always_ff @(posedge gclk) begin
    fetch_slot_q <= read_ptr_q[SW-1:0];
  end

  // Free prefetch entries, of DEPTH, as a thermometer code (bit i: more than
  // i free). A fetch shifts it down and a take shifts it up, so agt_ready
  // only picks one of two shifted copies and stays out of an adder.
  logic [DEPTH-1:0] room_fetched;

  assign room_fetched = room_q >> fetch;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      room_q <= '1;
    end else if (out_valid_q && agt_ready) begin
      room_q <= {room_fetched[DEPTH-2:0], 1'b1};
    end else begin
      room_q <= room_fetched;
    end
  end

  // --------------------------------------------------------------------------
  // Source port per entry, split by bank like the flits
  // --------------------------------------------------------------------------

  logic [1:0][HALF-1:0][1:0] source_q;
  logic [1:0][1:0]           fetch_source_q;

  always_ff @(posedge gclk) begin
    if (write_valid) begin
      source_q[write_bank][write_ptr_q[IW-1:1]] <= write_port;
    end
  end

  always_ff @(posedge gclk) begin
    for (int b = 0; b < 2; b++) begin
      fetch_source_q[b] <= source_q[b][read_addr[b]];
    end
  end

  // --------------------------------------------------------------------------
  // Prefetch ring
  // --------------------------------------------------------------------------

  // Entry i waits in slot i mod 4, so every slot loads from one bank only.
  logic [DEPTH-1:0][255:0] ring_flit_q;
  logic [DEPTH-1:0][1:0]   ring_port_q;
  logic [DEPTH-1:0][15:0]  ring_count_tag_q;
  logic [SW-1:0]           fetch_next_slot;

  assign fetch_next_slot = fetch_slot_q + 1'b1;

  // Message counts are given on arrival from the banks, in queue order, so
  // agt_ready stays away from the counters.
  logic [1:0][1:0]        arrive_port;
  logic [1:0][15:0]       arrive_count;
  logic [PORTS-1:0][15:0] message_count_q;

  always_comb begin
    arrive_port[0]  = fetch_source_q[fetch_slot_q[0]];
    arrive_port[1]  = fetch_source_q[!fetch_slot_q[0]];
    arrive_count[0] = message_count_q[arrive_port[0]];
    arrive_count[1] = message_count_q[arrive_port[1]] + 16'(arrive_port[1] == arrive_port[0]);
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      message_count_q <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        message_count_q[p] <= message_count_q[p]
                            + 16'(fetch_q != '0 && arrive_port[0] == p)
                            + 16'(fetch_q == 2'd2 && arrive_port[1] == p);
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if ((fetch_q != '0 && fetch_slot_q == i) || (fetch_q == 2'd2 && fetch_next_slot == i)) begin
        ring_flit_q[i]      <= bank_rdata[i % 2];
        ring_port_q[i]      <= fetch_source_q[i % 2];
        ring_count_tag_q[i] <= (fetch_slot_q == i) ? arrive_count[0] : arrive_count[1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // The next entry waits in the ring, or arrives from its bank in this cycle
  // and is loaded straight away.
  logic [SW-1:0]          next_slot_q;
  logic [2:0]             ring_count_q;
  logic [255:0]           out_flit;
  logic [255:5]           out_body_q;
  logic [4:0]             out_head_q;
  logic [1:0]             out_port_q;
  logic [15:0]            out_count_q;
  logic                   waiting;
  logic                   next_ready;
  logic [255:0]           next_flit;
  logic [1:0]             next_port;
  logic [15:0]            next_count;
  logic                   load;

  assign waiting    = ring_count_q != '0;
  assign next_ready = waiting || fetch_q != '0;
  assign next_flit  = waiting ? ring_flit_q[next_slot_q] : bank_rdata[next_slot_q[0]];
  assign next_port  = waiting ? ring_port_q[next_slot_q] : arrive_port[0];
  assign next_count = waiting ? ring_count_tag_q[next_slot_q] : arrive_count[0];

  // Every register that depends on agt_ready has both of its next values
  // ready early, and agt_ready only selects between them.
  logic          pop_idle;
  logic [SW-1:0] next_slot_step;
  logic [2:0]    ring_count_taken;
  logic [2:0]    ring_count_held;

  assign load     = !out_valid_q || agt_ready;
  assign pop_idle = !out_valid_q && next_ready;

  assign next_slot_step   = next_slot_q + 1'b1;
  assign ring_count_taken = ring_count_q + 3'(fetch_q) - 3'(next_ready);
  assign ring_count_held  = ring_count_q + 3'(fetch_q) - 3'(pop_idle);

  // The output loads only an entry that is ready, and the fields behind
  // agt_tag are reset, so the tag is known while valid is low. A load
  // without an entry would copy unread bank data.
  always_ff @(posedge gclk) begin
    if (load && next_ready) begin
      out_body_q <= next_flit[255:5];
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      out_head_q  <= '0;
      out_port_q  <= '0;
      out_count_q <= '0;
    end else if (load && next_ready) begin
      out_head_q  <= next_flit[4:0];
      out_port_q  <= next_port;
      out_count_q <= next_count;
    end
  end

  assign out_flit = {out_body_q, out_head_q};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      out_valid_q  <= 1'b0;
      next_slot_q  <= '0;
      ring_count_q <= '0;
    end else if (agt_ready) begin
      out_valid_q  <= next_ready;
      next_slot_q  <= next_ready ? next_slot_step : next_slot_q;
      ring_count_q <= ring_count_taken;
    end else begin
      out_valid_q  <= out_valid_q || next_ready;
      next_slot_q  <= pop_idle ? next_slot_step : next_slot_q;
      ring_count_q <= ring_count_held;
    end
  end

  // The reset term drops valid as soon as the core reset asserts, before
  // the gated clock has delivered the edge that clears the register. It has
  // its own synchronizer, so the output sees no reset tree.
  assign agt_valid = out_valid_q && agt_rst_n;
  assign agt_flit  = out_flit;
  assign agt_tag   = {1'b0, out_port_q, out_flit[4:3], out_flit[2:0], out_count_q};

  assign empty = !stored_one_q && fetch_q == '0 && !out_valid_q && ring_count_q == '0;

  // --------------------------------------------------------------------------
  // Take event for the credit counters
  // --------------------------------------------------------------------------

  // Kept on the ungated clock, so a take in the last cycle before the gate
  // closes is seen exactly once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q <= 1'b0;
    end else begin
      take_q <= agt_valid && agt_ready;
    end
  end

  always_ff @(posedge clk) begin
    take_port_q  <= out_port_q;
    take_class_q <= out_flit[4:3];
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A random start state can hold any count, so the check waits for the
  // first reset
  bit reset_seen = 1'b0;

  always_ff @(posedge gclk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (reset_seen && rst_n && write_valid) begin
      assert (stored_q + (IW+1)'(DEPTH) - (IW+1)'($countones(room_q)) < (IW+1)'(QDEPTH))
        else $error("agent queue overflow");
    end
  end

endmodule
