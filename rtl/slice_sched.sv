module slice_sched #(
  parameter int VOQS = 256
) (
  input  logic            core_clk,
  input  logic            core_rst_n,

  input  logic [VOQS-1:0] eligible,
  input  logic [7:0]      next2_table,
  input  logic [2:0]      decide_len,
  input  logic            dec_done,
  input  logic [2:0]      dec_len,

  input  logic            hdr_avail,
  output logic            hdr_slot,
  input  logic [7:0]      link_credit,
  input  logic [3:0]      link_reserve,
  input  logic [7:0]      room_table,

  output logic            sel_valid,
  output logic [7:0]      sel_voq
);

  typedef enum logic [2:0] {
    PHASE_DUE,
    PHASE_SELECT,
    PHASE_DECIDE,
    PHASE_LENGTH,
    PHASE_COUNT
  } phase_t;

  logic [7:0] pointer;
  logic       candidate_valid;
  logic [7:0] candidate;

  slice_sched_arbiter #(
    .COUNT (VOQS)
  ) u_arbiter (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .request         (eligible),
    .pointer         (pointer),
    .candidate_valid (candidate_valid),
    .candidate       (candidate)
  );

  // selection timing
  phase_t     phase;
  logic [2:0] count;
  logic       due_waiting;
  logic       deciding;
  logic       due;
  logic       header_ready;
  logic       header_credit;
  logic       header_first;
  logic       select_when_due;
  logic       header_go;
  logic       select_go;
  logic [7:0] pointer_next;
  phase_t     phase_due;
  phase_t     phase_waiting;

  always_comb begin
    case (phase)
      PHASE_DUE: due_waiting = 1'b1;
      PHASE_LENGTH: due_waiting = !dec_done || dec_len == 3'd2;
      PHASE_COUNT: due_waiting = count == 3'd0;
      default: due_waiting = 1'b0;
    endcase
  end

  // Queued headers go out back to back ahead of the next selection. The word of a slot in this cycle is taken
  // off link_credit only at its end, so the next slot needs one word more, and link_reserve is held back for a
  // released VOQ. In a decision cycle slice_credit says whether a word is left beside the decision's reservation.
  logic [4:0] header_floor;

  assign header_floor = {1'b0, link_reserve} + {4'd0, hdr_slot};
  assign header_credit = (phase == PHASE_DECIDE) ? room_table[decide_len] : link_credit > {3'd0, header_floor};
  assign header_ready = hdr_avail;
  assign header_first = header_ready && header_credit;
  assign select_when_due = candidate_valid && !header_first;

  // the head length arrives late in the decision cycle, so every next state is formed for both values of due
  // and due picks one at the last multiplexer
  assign deciding = phase == PHASE_DECIDE;
  assign due = deciding ? next2_table[decide_len] : due_waiting;
  assign header_go = due && header_first;
  assign select_go = due && select_when_due;
  assign pointer_next = select_when_due ? candidate + 8'd1 : pointer;
  assign phase_due = select_when_due ? PHASE_SELECT : PHASE_DUE;

  always_comb begin
    case (phase)
      PHASE_SELECT: phase_waiting = PHASE_DECIDE;
      PHASE_DECIDE: phase_waiting = PHASE_LENGTH;
      PHASE_LENGTH: phase_waiting = PHASE_COUNT;
      default: phase_waiting = phase;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      phase <= PHASE_DUE;
      count <= 3'd0;
      pointer <= 8'd0;
      sel_valid <= 1'b0;
      hdr_slot <= 1'b0;
    end else begin
      sel_valid <= select_go;
      hdr_slot <= header_go;
      pointer <= due ? pointer_next : pointer;
      phase <= due ? phase_due : phase_waiting;

      if (phase == PHASE_LENGTH) begin
        count <= dec_len - 3'd3;
      end else if (phase == PHASE_COUNT && count != 3'd0) begin
        count <= count - 3'd1;
      end
    end
  end

  // sel_voq is read only while sel_valid is high
  always_ff @(posedge core_clk) begin
    sel_voq <= candidate;
  end

endmodule
