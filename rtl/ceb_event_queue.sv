module ceb_event_queue
  import ceb_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       reset_n,

  input  logic                                       write_prepare,
  input  logic                                       write_valid,
  input  event_descriptor_t                          write_descriptor,
  output logic [$clog2(EVENT_QUEUE_DEPTH+1)-1:0]     event_count,

  output logic                                       fetch_valid,
  output event_descriptor_t                          fetch_descriptor,
  input  logic                                       fetch_ready,

  output logic                                       frame_valid,
  output event_descriptor_t                          frame_descriptor,
  input  logic                                       frame_ready,

  output logic [CHANNELS-1:0]                        protect_valid,
  output logic [CHANNELS-1:0][ADDRESS_BITS-1:0]      protect_address,
  output logic                                       idle
);

  localparam int INDEX_BITS = $clog2(EVENT_QUEUE_DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;
  localparam int EVENT_COUNT_BITS = $clog2(EVENT_QUEUE_DEPTH + 1);

  // pointers carry a lap bit; an entry is free once both the fetcher and the framer have taken it
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] fetch_pointer;
  logic [POINTER_BITS-1:0] frame_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] fetch_pointer_next;
  logic [POINTER_BITS-1:0] frame_pointer_next;
  logic [POINTER_BITS-1:0] unfetched;
  logic [POINTER_BITS-1:0] unfetched_next;
  logic [POINTER_BITS-1:0] unframed_next;
  event_descriptor_t       entry [EVENT_QUEUE_DEPTH];
  logic [CHANNELS-1:0]                   protect_found;
  logic [CHANNELS-1:0][ADDRESS_BITS-1:0] protect_found_address;

  // descriptor storage; the entry at the write pointer opens while a live candidate is in S3,
  // and only an accept moves the pointer past it
  // entries load through an enable rather than a clock gate: their bits spread along the buffer
  // column toward the eight read engines, and a gated branch of that extent cannot be balanced
  // against the rest of the clock tree
  for (genvar slot = 0; slot < EVENT_QUEUE_DEPTH; slot++) begin : gen_entry
    logic              store_enable;
    event_descriptor_t stored;

    assign store_enable = write_prepare & (write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(slot));

    always_ff @(posedge clk) begin
      if (store_enable) begin
        stored <= write_descriptor;
      end
    end

    assign entry[slot] = stored;
  end

  // read ports
  assign fetch_valid = fetch_pointer != write_pointer;
  assign frame_valid = frame_pointer != write_pointer;
  assign fetch_descriptor = entry[fetch_pointer[INDEX_BITS-1:0]];
  assign frame_descriptor = entry[frame_pointer[INDEX_BITS-1:0]];

  assign write_pointer_next = write_pointer + POINTER_BITS'(write_valid);
  assign fetch_pointer_next = fetch_pointer + POINTER_BITS'(fetch_valid & fetch_ready);
  assign frame_pointer_next = frame_pointer + POINTER_BITS'(frame_valid & frame_ready);
  assign unfetched_next = write_pointer_next - fetch_pointer_next;
  assign unframed_next = write_pointer_next - frame_pointer_next;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      fetch_pointer <= '0;
      frame_pointer <= '0;
      event_count <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      fetch_pointer <= fetch_pointer_next;
      frame_pointer <= frame_pointer_next;
      event_count <= EVENT_COUNT_BITS'((unfetched_next > unframed_next) ? unfetched_next : unframed_next);
    end
  end

  // per channel, the first buffer address of the oldest unfetched event that holds records there
  assign unfetched = write_pointer - fetch_pointer;

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      protect_found[channel] = 1'b0;
      protect_found_address[channel] = '0;
      for (int step = EVENT_QUEUE_DEPTH - 1; step >= 0; step--) begin
        if ((POINTER_BITS'(step) < unfetched) && entry[INDEX_BITS'(fetch_pointer[INDEX_BITS-1:0] + INDEX_BITS'(step))].hit_mask[channel]) begin
          protect_found[channel] = 1'b1;
          protect_found_address[channel] = entry[INDEX_BITS'(fetch_pointer[INDEX_BITS-1:0] + INDEX_BITS'(step))].first_address[channel];
        end
      end
    end
  end

  // registered, so it lags a fetch by one cycle and covers the fetcher's load of the new descriptor
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      protect_valid <= '0;
    end else begin
      protect_valid <= protect_found;
    end
  end

  always_ff @(posedge clk) begin
    protect_address <= protect_found_address;
  end

  assign idle = (fetch_pointer == write_pointer) & (frame_pointer == write_pointer);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
    end else begin
      assert (!(write_prepare && event_count == EVENT_COUNT_BITS'(EVENT_QUEUE_DEPTH)))
        else $error("event queue written while full");
    end
  end

endmodule
