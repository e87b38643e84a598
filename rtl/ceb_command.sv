module ceb_command
  import ceb_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             flush_active,

  input  logic                             command_valid,
  input  logic [COMMAND_BITS-1:0]          command_data,
  output logic                             command_ready,

  output logic                             register_write,
  output logic [REGISTER_ADDRESS_BITS-1:0] register_address,
  output logic [15:0]                      register_write_data,
  input  logic [31:0]                      register_read_data,
  output logic                             snapshot,

  output logic                             history_valid,
  output logic [CHANNEL_BITS-1:0]          history_channel,
  output logic [ADDRESS_BITS-1:0]          history_address,
  input  logic                             history_ready,
  input  logic                             history_data_valid,
  input  logic [RECORD_BITS-1:0]           history_data,

  output logic                             readback_valid,
  output logic [WORD_BITS-1:0]             readback_word,
  input  logic                             readback_ready,

  input  logic [RESTART_BITS-1:0]          restart_number
);

  // word register, without the header bits 19:16 that are always 0
  logic word_valid;
  logic word_is_header;
  logic [2:0] word_opcode;
  logic [7:0] word_tag;
  logic [15:0] word_argument;
  logic execute;

  assign execute = word_valid && !flush_active;

  // packet state
  logic discard;
  logic data_expected;
  logic [2:0] held_opcode;
  logic [7:0] held_tag;
  logic [15:0] held_argument;
  logic history_waiting;

  logic header_read;
  logic header_history;
  logic header_snapshot;
  logic header_wants_data;
  logic data_write;
  logic data_resume;
  logic history_returned;

  assign header_read = execute && word_is_header && !discard && (word_opcode == OPCODE_READ);
  assign header_history = execute && word_is_header && !discard && (word_opcode == OPCODE_HISTORY);
  assign header_snapshot = execute && word_is_header && !discard && (word_opcode == OPCODE_SNAPSHOT);
  assign header_wants_data = (word_opcode == OPCODE_RESUME) || ((word_opcode == OPCODE_WRITE) && !discard);
  assign data_write = execute && !word_is_header && data_expected && (held_opcode == OPCODE_WRITE);
  assign data_resume = execute && !word_is_header && data_expected && (held_opcode == OPCODE_RESUME);
  assign history_returned = history_data_valid && (history_waiting || (history_valid && history_ready));

  // a read or history request holds the command stream until its read-back
  // word has been taken.
  assign command_ready = !flush_active
                      && !readback_valid
                      && !history_valid
                      && !history_waiting
                      && !header_read
                      && !header_history;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
      word_is_header <= 1'b0;
      word_opcode <= '0;
      word_tag <= '0;
      word_argument <= '0;
    end else begin
      word_valid <= command_valid && command_ready;
      if (command_valid && command_ready) begin
        word_is_header <= command_data[31];
        word_opcode <= command_data[30:28];
        word_tag <= command_data[27:20];
        word_argument <= command_data[15:0];
      end
    end
  end

  // packet decoding
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      discard <= 1'b1;
      data_expected <= 1'b0;
      held_opcode <= '0;
      held_tag <= '0;
      held_argument <= '0;
    end else if (flush_active) begin
      discard <= 1'b1;
      data_expected <= 1'b0;
    end else if (word_valid) begin
      if (word_is_header) begin
        data_expected <= header_wants_data;
        held_opcode <= word_opcode;
        held_tag <= word_tag;
        held_argument <= word_argument;
      end else begin
        data_expected <= 1'b0;
        if (data_resume && (word_argument[RESTART_BITS-1:0] == restart_number)) begin
          discard <= 1'b0;
        end
      end
    end
  end

  // register access and snapshot
  assign register_write = data_write;
  assign register_address = word_is_header ? word_argument : held_argument;
  assign register_write_data = word_argument;
  assign snapshot = header_snapshot;

  // history request to the fetcher
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      history_valid <= 1'b0;
      history_waiting <= 1'b0;
      history_channel <= '0;
      history_address <= '0;
    end else if (flush_active) begin
      history_valid <= 1'b0;
      history_waiting <= 1'b0;
    end else if (header_history) begin
      history_valid <= 1'b1;
      history_channel <= word_argument[ADDRESS_BITS+CHANNEL_BITS-1:ADDRESS_BITS];
      history_address <= word_argument[ADDRESS_BITS-1:0];
    end else begin
      if (history_valid && history_ready) begin
        history_valid <= 1'b0;
        history_waiting <= !history_data_valid;
      end else if (history_returned) begin
        history_waiting <= 1'b0;
      end
    end
  end

  // read-back word to the framer
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      readback_valid <= 1'b0;
    end else if (flush_active) begin
      readback_valid <= 1'b0;
    end else if (header_read || history_returned) begin
      readback_valid <= 1'b1;
    end else if (readback_ready) begin
      readback_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_read) begin
      readback_word <= {WORD_READBACK, 4'h0, word_tag, word_argument, register_read_data};
    end else if (history_returned && !flush_active) begin
      readback_word <= {WORD_HISTORY, 4'h0, held_tag, held_argument, history_data};
    end
  end

endmodule
