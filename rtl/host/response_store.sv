// Stored responses and the sender that plays them out as UDP payloads
//
// One 2,048 x 64 block RAM holds ten slots of 192 words, the eight responses of the window and two
// for log stream packets, and above them a scratch slot for answers that are not stored, which are
// headers alone. We take one send job at a time and hold one more waiting, and a slot named by
// either job must not be written. The sender reads a slot a word ahead of the byte it puts out, so
// a packet leaves without gaps, and it sets the replay flag in byte 15 on the way out.
module response_store (
  input  logic        clk,
  input  logic        rst,

  // slot writes
  input  logic        write_enable,
  input  logic [10:0] write_address,
  input  logic [63:0] write_data,

  // send jobs
  input  logic        job_valid,
  output logic        job_ready,
  input  logic [3:0]  job_slot,
  input  logic [10:0] job_length,
  input  logic        job_replay,
  input  logic [31:0] job_ip,
  input  logic [15:0] job_port,
  input  logic [47:0] job_mac,
  output logic [10:0] slots_in_use,

  // UDP payloads out
  output logic        response_valid,
  input  logic        response_ready,
  output logic [7:0]  response_data,
  output logic        response_last,
  output logic [15:0] response_length,
  output logic [31:0] response_ip,
  output logic [15:0] response_port,
  output logic [47:0] response_mac
);

  localparam int SLOT_WORDS = 192;

  // A table rather than a product, so no multiplier is inferred. Every base is a multiple of 64.
  function automatic logic [10:0] slot_base(input logic [3:0] slot);
    logic [10:0] base;
    base = '0;
    for (int i = 1; i < 11; i++) if (slot == 4'(i)) base = 11'(i * SLOT_WORDS);
    return base;
  endfunction

  // Slot memory
  (* no_rw_check *)
  logic [63:0] memory [2048];
  logic [10:0] read_address;
  logic        read_enable;
  logic [63:0] read_word;
  logic [63:0] read_hold;

  // Writes are registered once on the way in. A slot is pushed as a job only after its last write,
  // so the extra cycle is never seen.
  logic        staged_enable;
  logic [10:0] staged_address;
  logic [63:0] staged_data;

  always_ff @(posedge clk) begin
    if (rst) staged_enable <= 1'b0;
    else staged_enable <= write_enable;
    staged_address <= write_address;
    staged_data <= write_data;
  end

  always_ff @(posedge clk) begin
    if (staged_enable) memory[staged_address] <= staged_data;
  end

  always_ff @(posedge clk) begin
    if (read_enable) read_word <= memory[read_address];
  end

  // A second register after the block RAM, since its output without one is slow
  always_ff @(posedge clk) read_hold <= read_word;

  // Waiting job
  logic        waiting_valid;
  logic [3:0]  waiting_slot;
  logic [10:0] waiting_base;
  logic [10:0] waiting_length;
  logic        waiting_replay;
  logic [31:0] waiting_ip;
  logic [15:0] waiting_port;
  logic [47:0] waiting_mac;

  // Job being sent
  typedef enum logic [2:0] {IDLE, FETCH, HOLD, LOAD, SEND} send_state_t;

  send_state_t state;
  logic [3:0]  active_slot;
  logic [10:0] active_last;
  logic [10:0] active_before_last;
  logic        sending;
  logic        sender_last;
  logic        output_full;
  logic        spare_full;
  logic        active_replay;
  logic [10:0] byte_index;
  logic [63:0] buffer;
  logic        take_waiting;
  logic        drained;

  // The executor is reset in the same cycle as we are, so the ready needs no reset term
  assign job_ready = !waiting_valid;
  assign take_waiting = waiting_valid && state == IDLE && drained;

  // Output stage empty in the last cycle, with the sender idle. The output registers sit by the
  // network and the read address by the block RAM, so we take the flag a cycle late. Nothing enters
  // the stage while the sender is idle, so the late flag is never wrong.
  always_ff @(posedge clk) begin
    if (rst) drained <= 1'b0;
    else drained <= state == IDLE && !output_full && !spare_full;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_valid <= 1'b0;
    end else if (job_valid && job_ready) begin
      waiting_valid <= 1'b1;
    end else if (take_waiting) begin
      waiting_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid && job_ready) begin
      waiting_slot <= job_slot;
      waiting_base <= slot_base(job_slot);
      waiting_length <= job_length;
      waiting_replay <= job_replay;
      waiting_ip <= job_ip;
      waiting_port <= job_port;
      waiting_mac <= job_mac;
    end
  end

  always_comb begin
    slots_in_use = '0;
    if (waiting_valid) slots_in_use[waiting_slot] = 1'b1;
    if (state != IDLE) slots_in_use[active_slot] = 1'b1;
  end

  // Sender
  logic accepted;
  logic word_end;

  assign accepted = sending && !spare_full;
  assign word_end = byte_index[2:0] == 3'd7;

  always_comb begin
    read_enable = 1'b0;
    if (state == FETCH || state == LOAD) read_enable = 1'b1;
    if (accepted && word_end) read_enable = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sending <= 1'b0;
      sender_last <= 1'b0;
    end else if (state == LOAD) begin
      sending <= 1'b1;
      sender_last <= active_last == '0;
    end else if (accepted) begin
      if (sender_last) sending <= 1'b0;
      sender_last <= byte_index == active_before_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      byte_index <= '0;
      read_address <= '0;
    end else begin
      // The read address follows the waiting job's base through IDLE, so the start of a job
      // loads no wide register. Nothing is read in IDLE.
      if (state == IDLE) read_address <= waiting_base;
      else if (read_enable) read_address <= read_address + 1'b1;
      case (state)
        IDLE: if (take_waiting) state <= FETCH;
        FETCH: state <= HOLD;
        HOLD: state <= LOAD;
        LOAD: begin
          state <= SEND;
          byte_index <= '0;
        end
        SEND: if (accepted) begin
          byte_index <= byte_index + 1'b1;
          if (sender_last) state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // The slot is taken with the job, since slots_in_use must name it from the next cycle. The other
  // fields are first used at LOAD, three cycles later, so they load a cycle after the take from a
  // flop, which keeps the wide enable off the take decision. The waiting fields still hold the job
  // then: a new job can be accepted in that cycle at the earliest, and it lands at its end.
  logic taken;

  always_ff @(posedge clk) begin
    if (rst) taken <= 1'b0;
    else taken <= take_waiting;
  end

  always_ff @(posedge clk) begin
    if (take_waiting) active_slot <= waiting_slot;
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      active_last <= waiting_length - 1'b1;
      active_before_last <= waiting_length - 11'd2;
      active_replay <= waiting_replay;
      response_length <= {5'h0, waiting_length};
      response_ip <= waiting_ip;
      response_port <= waiting_port;
      response_mac <= waiting_mac;
    end
  end

  // The first word reaches the hold register at LOAD, and each later word is read a word ahead.
  // The replay flag goes into bit 0 of byte 15 as the second word is loaded.
  always_ff @(posedge clk) begin
    if (state == LOAD) buffer <= read_hold;
    else if (accepted && word_end) buffer <= read_hold | 64'(active_replay && byte_index[10:3] == '0);
    else if (accepted) buffer <= {buffer[55:0], 8'h0};
  end

  // Output register and a spare behind it, so response_ready only loads flops and the sender's
  // own ready is a flop. The next job waits until both are empty, which keeps the fields at the
  // port until the last byte has gone.
  logic [8:0] spare;
  logic       pop;

  assign response_valid = output_full;
  assign pop = output_full && response_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_full <= 1'b0;
      spare_full <= 1'b0;
      response_last <= 1'b0;
    end else if (pop || !output_full) begin
      if (spare_full) begin
        output_full <= 1'b1;
        spare_full <= 1'b0;
        {response_last, response_data} <= spare;
      end else begin
        output_full <= accepted;
        if (accepted) {response_last, response_data} <= {sender_last, buffer[63:56]};
      end
    end else if (accepted) begin
      spare_full <= 1'b1;
      spare <= {sender_last, buffer[63:56]};
    end
  end

endmodule
