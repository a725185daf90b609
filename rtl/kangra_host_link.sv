// ============================================================================
// kangra_host_link.sv : host link input, clock crossing FIFO, decode
// ============================================================================

module kangra_host_link
  import kangra_pkg::*;
(
  input  logic                       core_clock,
  input  logic                       core_reset,
  input  logic                       host_clock,
  input  logic                       host_reset,
  input  logic                       core_reset_host,

  input  logic                       hlink_valid,
  output logic                       hlink_ready,
  input  logic [63:0]                hlink_data,

  output logic                       post_valid,
  output logic [2:0]                 post_pool,
  output logic [PAGE_ID_BITS-1:0]    post_page,
  input  logic                       post_ready,

  output logic                       ack_valid,
  output logic [TAG_BITS-1:0]        ack_tag,
  output logic [GENERATION_BITS-1:0] ack_generation,

  output logic [7:0]                 post_due
);

  // ---------------------------------------------------------------------------
  // Sizes and handshake timing
  // ---------------------------------------------------------------------------

  localparam int DEPTH         = 16;
  localparam int POINTER_BITS  = 5;
  localparam int ENTRY_BITS    = 1 + 3 + PAGE_ID_BITS;
  localparam int TIMER_BITS    = 5;

  // After its reset the core waits QUIET_CYCLES before it asks for the clear,
  // so the host side has seen the link closed and written its last word (5 host
  // and 3 core cycles, 7.1 ns), and a write pointer that then reads zero is
  // final. SETTLE_CYCLES keeps the end of the clear and the reopening further
  // apart than the host synchronizer delay (3 host cycles). Both gaps hold for
  // host_clk at 545 MHz or faster.
  localparam int QUIET_CYCLES  = 16;
  localparam int SETTLE_CYCLES = 8;

  // The write pointer is read only after the clear has reached the host side
  // and its result has come back (3 host and 2 core cycles, 6.9 ns at 545 MHz).
  // Before that it may still hold its unknown power-up value.
  localparam int CLEAR_CYCLES  = 12;

  typedef enum logic [1:0] {
    LINK_CLOSED,
    LINK_CLEARING,
    LINK_SETTLING,
    LINK_OPEN
  } link_state_t;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // ---------------------------------------------------------------------------
  // Host side: port register, FIFO write, ready
  // ---------------------------------------------------------------------------

  logic [ENTRY_BITS-1:0]   fifo_entry [DEPTH];
  logic                    input_valid;
  logic [ENTRY_BITS-1:0]   input_entry;
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_host;
  logic                    open_host;
  logic                    clear_host;
  logic                    link_open;
  logic                    link_clear;

  logic [1:0]              word_kind;
  logic                    word_kept;
  logic                    accept;
  logic                    clear_pointer;
  logic [POINTER_BITS-1:0] write_next;
  logic [POINTER_BITS-1:0] used_next;
  logic                    room_next;

  // Bits that no word kind uses
  logic [30:0] data_unused;

  assign data_unused = {hlink_data[61:59], hlink_data[55:28]};

  assign word_kind = hlink_data[63:62];
  assign word_kept = (word_kind == HOST_WORD_POST) | (word_kind == HOST_WORD_ACK);
  assign accept    = hlink_valid & hlink_ready;

  // The host side follows the core's two levels and keeps no handshake state
  // of its own, so a host reset at any point leaves nothing to disagree on.
  assign clear_pointer = clear_host & !open_host;

  always_ff @(posedge host_clock) begin
    if (host_reset | clear_pointer) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept & word_kept;
    end
  end

  always_ff @(posedge host_clock) begin
    if (accept) begin
      input_entry <= {word_kind == HOST_WORD_ACK, hlink_data[58:56], hlink_data[PAGE_ID_BITS-1:0]};
    end
  end

  // Write pointer and words survive a host reset.
  assign write_next = clear_pointer ? '0 : write_binary + POINTER_BITS'(input_valid);

  always_ff @(posedge host_clock) begin
    write_binary <= write_next;
    write_gray   <= to_gray(write_next);
  end

  always_ff @(posedge host_clock) begin
    if (input_valid & !clear_pointer) begin
      fifo_entry[write_binary[3:0]] <= input_entry;
    end
  end

  // Room for the word entering the port register and one more
  assign used_next = write_next - to_binary(read_gray_host);
  assign room_next = (used_next + POINTER_BITS'(accept & word_kept)) < POINTER_BITS'(DEPTH);

  // A core reset closes the port through its own host_clk synchronizer. The
  // close through link_open takes up to four host cycles, and words taken in
  // that time would be lost in the pointer clear.
  always_ff @(posedge host_clock) begin
    if (host_reset | core_reset_host) begin
      hlink_ready <= 1'b0;
    end else begin
      hlink_ready <= open_host & !clear_host & room_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Crossings
  // ---------------------------------------------------------------------------

  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_core;

  kangra_sync #(.WIDTH(POINTER_BITS)) u_write_pointer_sync (
    .clock    (core_clock),
    .data_in  (write_gray),
    .data_out (write_gray_core)
  );

  kangra_sync #(.WIDTH(POINTER_BITS)) u_read_pointer_sync (
    .clock    (host_clock),
    .data_in  (read_gray),
    .data_out (read_gray_host)
  );

  kangra_sync #(.WIDTH(1)) u_open_sync (
    .clock    (host_clock),
    .data_in  (link_open),
    .data_out (open_host)
  );

  kangra_sync #(.WIDTH(1)) u_clear_sync (
    .clock    (host_clock),
    .data_in  (link_clear),
    .data_out (clear_host)
  );

  // ---------------------------------------------------------------------------
  // Core side: clear handshake
  // ---------------------------------------------------------------------------

  link_state_t           link_state;
  logic [TIMER_BITS-1:0] link_timer;
  logic                  write_zero;

  assign write_zero = write_gray_core == '0;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      link_state <= LINK_CLOSED;
      link_timer <= '0;
      link_open  <= 1'b0;
      link_clear <= 1'b0;
    end else begin
      case (link_state)
        LINK_CLOSED: begin
          link_timer <= link_timer + 1'b1;
          if (link_timer == TIMER_BITS'(QUIET_CYCLES - 1)) begin
            link_state <= LINK_CLEARING;
            link_clear <= 1'b1;
          end
        end
        LINK_CLEARING: begin
          if (link_timer != TIMER_BITS'(QUIET_CYCLES + CLEAR_CYCLES)) begin
            link_timer <= link_timer + 1'b1;
          end else if (write_zero) begin
            link_timer <= '0;
            link_state <= LINK_SETTLING;
            link_clear <= 1'b0;
          end
        end
        LINK_SETTLING: begin
          link_timer <= link_timer + 1'b1;
          if (link_timer == TIMER_BITS'(SETTLE_CYCLES - 1)) begin
            link_state <= LINK_OPEN;
            link_open  <= 1'b1;
          end
        end
        default: begin
          link_timer <= '0;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Core side: FIFO read and decode
  // ---------------------------------------------------------------------------

  logic [POINTER_BITS-1:0] read_binary;
  logic [ENTRY_BITS-1:0]   head_entry;
  logic                    head_valid;
  logic                    head_acknowledgment;
  logic                    pop;

  // A FIFO word is read only once the synchronized write pointer has passed it.
  assign head_valid          = (link_state == LINK_OPEN) & (read_gray != write_gray_core);
  assign head_entry          = fifo_entry[read_binary[3:0]];
  assign head_acknowledgment = head_entry[ENTRY_BITS-1];
  assign pop                 = head_valid & (!post_valid | post_ready);

  // Pools that the post register can address in the next cycle, for their
  // clock gates. It keeps a post that waits or takes the FIFO head, which
  // counts whether or not it is popped or is an acknowledgment, so the
  // deep pop stays out of the gates' path.
  always_comb begin
    for (int pool = 0; pool < POOL_COUNT; pool++) begin
      post_due[pool] = (post_valid & !post_ready & (post_pool == 3'(pool)))
                     | (head_valid & (head_entry[PAGE_ID_BITS +: 3] == 3'(pool)));
    end
  end

  // The read pointer is cleared with the write pointer, after the host has
  // stopped, so it never jumps while the host side still uses it.
  always_ff @(posedge core_clock) begin
    if (link_state == LINK_CLEARING) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (pop) begin
      read_binary <= read_binary + 1'b1;
      read_gray   <= to_gray(read_binary + 1'b1);
    end
  end

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      post_valid <= 1'b0;
    end else if (pop & !head_acknowledgment) begin
      post_valid <= 1'b1;
    end else if (post_ready) begin
      post_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clock) begin
    if (pop & !head_acknowledgment) begin
      post_pool <= head_entry[PAGE_ID_BITS +: 3];
      post_page <= head_entry[PAGE_ID_BITS-1:0];
    end
  end

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      ack_valid <= 1'b0;
    end else begin
      ack_valid <= pop & head_acknowledgment;
    end
  end

  always_ff @(posedge core_clock) begin
    if (pop & head_acknowledgment) begin
      ack_tag        <= head_entry[15:8];
      ack_generation <= head_entry[19:16];
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  closed_in_core_reset : assert property (@(posedge host_clock)
    core_reset_host |=> !hlink_ready);

endmodule
