module eq_trk_sequencer (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_mode,

  input  logic          set_push,
  input  logic [3:0]    set_symbol,
  input  logic [191:0]  set_coef,
  output logic          set_room,

  input  logic          coef_free,
  input  logic          slot_done,
  input  logic          covariance_complete,
  input  logic          last_residual,
  output logic          covariance_allowed,

  output logic          bc_valid,
  output logic [3:0]    bc_symbol,
  output logic [191:0]  bc_coef
);

  // two computed sets wait here
  logic [195:0] sets [2];
  logic         write_slot;
  logic         read_slot;
  logic [1:0]   stored;
  logic [195:0] next_set;
  logic         send;

  assign set_room = stored != 2'd2;
  assign next_set = sets[read_slot];

  // the coefficient register holds the complement of the port, because the
  // kit's flip-flops have only an inverted output and the port then needs no
  // inverter
  logic [191:0] bc_coef_inverted;

  // lane credits for coefficient sets and slots not yet done
  logic [1:0] credit;
  logic [1:0] open_slots;
  logic       covariance_ready;
  logic [3:0] quiet;
  logic       start_ready;

  assign covariance_allowed = open_slots == 2'd0;
  assign start_ready = stored == 2'd2 && credit == 2'd2 && covariance_ready && covariance_allowed
                       && quiet == 4'd0;
  assign send = stored != 2'd0 && credit != 2'd0
                && (next_set[195:192] != 4'd0 || start_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      stored <= 2'd0;
      credit <= 2'd2;
      open_slots <= 2'd0;
      covariance_ready <= 1'b0;
      quiet <= 4'd0;
      bc_valid <= 1'b0;
    end else begin
      if (set_push) begin
        write_slot <= !write_slot;
      end
      if (send) begin
        read_slot <= !read_slot;
      end
      stored <= stored + 2'(set_push) - 2'(send);
      if (send && !coef_free) begin
        credit <= credit - 2'd1;
      end else if (coef_free && !send && credit != 2'd2) begin
        credit <= credit + 2'd1;
      end
      if (send && next_set[195:192] == 4'd0 && !slot_done) begin
        open_slots <= open_slots + 2'd1;
      end else if (slot_done && !(send && next_set[195:192] == 4'd0) && open_slots != 2'd0) begin
        open_slots <= open_slots - 2'd1;
      end
      if (covariance_complete) begin
        covariance_ready <= 1'b1;
      end else if (send && next_set[195:192] == 4'd0) begin
        covariance_ready <= 1'b0;
      end
      if (last_residual) begin
        quiet <= 4'd8;
      end else if (quiet != 4'd0) begin
        quiet <= quiet - 4'd1;
      end
      bc_valid <= send;
    end
  end

  // each set and the output register through its own clock gate
  for (genvar slot = 0; slot < 2; slot++) begin : g_set
    logic         set_clk;
    logic [195:0] set_entry;

    eq_clock_gate u_gate (
      .clk         (clk),
      .enable      ((set_push && write_slot == 1'(slot)) | rst),
      .test_enable (test_mode),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk) begin
      set_entry <= {set_symbol, set_coef};
    end

    assign sets[slot] = set_entry;
  end

  logic output_clk;

  eq_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send | rst),
    .test_enable (test_mode),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    bc_symbol <= next_set[195:192];
    bc_coef_inverted <= ~next_set[191:0];
  end

  assign bc_coef = ~bc_coef_inverted;

endmodule
