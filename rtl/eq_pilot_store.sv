module eq_pilot_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         word_valid,
  input  logic [1:0]   word_dmrs,
  input  logic [2:0]   word_exponent,
  input  logic [127:0] word_payload,
  output logic         word_taken,
  input  logic         fetch_start,
  input  logic [7:0]   fetch_group,
  input  logic [5:0]   fetch_block,
  input  logic [1:0]   fetch_position,
  output logic         fetch_done,
  output logic [127:0] pilot0,
  output logic [127:0] pilot1,
  output logic [127:0] pilot2,
  output logic [2:0]   exponent0,
  output logic [2:0]   exponent1,
  output logic [2:0]   exponent2,
  input  logic         slot_release
);

  localparam int EntryWidth = 134;

  // store of each arriving word
  // Words leave the buffer in arrival order, so the slot and store of a word
  // are decided here and travel with it.
  logic       intake_started;
  logic [1:0] intake_last_dmrs;
  logic [1:0] intake_base;
  logic       arrival_new_slot;
  logic       arrival_new_symbol;
  logic [1:0] arrival_base;
  logic [1:0] arrival_store;

  assign arrival_new_slot = ~intake_started | (word_dmrs == 2'd0 && intake_last_dmrs == 2'd2);
  assign arrival_new_symbol = arrival_new_slot | (word_dmrs != intake_last_dmrs);
  assign arrival_base = intake_base - {1'b0, arrival_new_slot};
  assign arrival_store = arrival_base + word_dmrs;

  always_ff @(posedge clk) begin
    if (rst) begin
      intake_started <= 1'b0;
      intake_last_dmrs <= 2'd0;
      intake_base <= 2'd1;
    end else if (word_valid) begin
      intake_started <= 1'b1;
      intake_last_dmrs <= word_dmrs;
      intake_base <= arrival_base;
    end
  end

  // input buffer
  logic [EntryWidth-1:0] entry [4];
  logic [3:0]            entry_clk;
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [2:0]            count;
  logic [EntryWidth-1:0] head;
  logic                  head_valid;
  logic [1:0]            head_store;
  logic                  head_new_symbol;
  logic [2:0]            head_exponent;
  logic                  pop;

  for (genvar k = 0; k < 4; k++) begin : g_entry
    eq_clock_gate u_gate (
      .clk         (clk),
      .enable      ((word_valid && write_pointer == 2'(k)) | rst),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[k])
    );

    logic [EntryWidth-1:0] stored;

    always_ff @(posedge entry_clk[k]) begin
      stored <= {arrival_store, arrival_new_symbol, word_exponent, word_payload};
    end

    assign entry[k] = stored;
  end

  assign head = entry[read_pointer];
  assign head_valid = count != 3'd0;
  assign head_store = head[133:132];
  assign head_new_symbol = head[131];
  assign head_exponent = head[130:128];

  // a store is free once the slot that held it is released
  // Only the first word of a DMRS symbol checks its store. Later words go to
  // the store that this slot has already claimed.
  logic [3:0] store_busy;
  logic [1:0] process_base;
  logic [3:0] process_mask;

  assign pop = head_valid & (~head_new_symbol | ~store_busy[head_store]);
  assign word_taken = pop;
  assign process_mask = ~(4'b0001 << (process_base + 2'd3));

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {1'b0, word_valid};
      read_pointer <= read_pointer + {1'b0, pop};
      count <= count + {2'd0, word_valid} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_busy <= 4'b0;
      process_base <= 2'd0;
    end else begin
      store_busy <= (store_busy & ~(process_mask & {4{slot_release}})) | ({4{pop}} & (4'b0001 << head_store));
      process_base <= process_base - {1'b0, slot_release};
    end
  end

  // position of the word in its symbol
  logic [7:0] fill_group;
  logic [5:0] fill_block;
  logic [1:0] fill_position;
  logic [7:0] word_group;
  logic [5:0] word_block;
  logic [1:0] word_position;
  logic [2:0] held_exponent0;
  logic [2:0] held_exponent1;
  logic       exponent_write;

  assign word_group = head_new_symbol ? 8'd0 : fill_group;
  assign word_block = head_new_symbol ? 6'd0 : fill_block;
  assign word_position = head_new_symbol ? 2'd0 : fill_position;
  assign exponent_write = pop & (word_position == 2'd2);

  always_ff @(posedge clk) begin
    if (pop) begin
      fill_group <= word_group + 8'd1;
      fill_block <= word_block + {5'd0, word_position == 2'd2};
      fill_position <= (word_position == 2'd2) ? 2'd0 : word_position + 2'd1;
    end
    if (pop && word_position == 2'd0) begin
      held_exponent0 <= head_exponent;
    end
    if (pop && word_position == 2'd1) begin
      held_exponent1 <= head_exponent;
    end
  end

  // pilot store ports
  logic [3:0]   store_enable;
  logic [3:0]   store_write;
  logic [7:0]   store_address [4];
  logic [127:0] store_write_data;
  logic [127:0] store_read_data [4];
  logic         write_data_clk;

  eq_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (pop | rst),
    .test_enable (test_mode),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    store_write_data <= head[127:0];
  end

  // reads step through the slot's three stores, one per cycle, together with
  // the exponent reads, and wait while an exponent word is written
  logic [1:0] read_index;
  logic       read_now;
  logic [1:0] read_store;

  assign read_now = (read_index != 2'd3) & ~exponent_write;
  assign read_store = process_base + read_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_index <= 2'd3;
    end else if (fetch_start) begin
      read_index <= 2'd0;
    end else if (read_now) begin
      read_index <= read_index + 2'd1;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_store
    logic fill_here;
    logic read_here;

    assign fill_here = pop && head_store == 2'(s);
    assign read_here = read_now && read_store == 2'(s);

    always_ff @(posedge clk) begin
      if (rst) begin
        store_enable[s] <= 1'b0;
        store_write[s] <= 1'b0;
      end else begin
        store_enable[s] <= fill_here | read_here;
        store_write[s] <= fill_here;
      end
      if (fill_here | read_here) begin
        store_address[s] <= fill_here ? word_group : fetch_group;
      end
    end

    eq_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (store_enable[s]),
      .write      (store_write[s]),
      .address    (store_address[s]),
      .write_data (store_write_data),
      .read_data  (store_read_data[s])
    );
  end

  // exponent store port, writes first
  logic        exponent_enable;
  logic        exponent_write_q;
  logic [7:0]  exponent_address;
  logic [31:0] exponent_write_data;
  logic [31:0] exponent_read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      exponent_enable <= 1'b0;
      exponent_write_q <= 1'b0;
    end else begin
      exponent_enable <= exponent_write | read_now;
      exponent_write_q <= exponent_write;
    end
    exponent_address <= exponent_write ? {head_store, word_block} : {read_store, fetch_block};
    if (exponent_write) begin
      exponent_write_data <= {8'd0, 5'd0, head_exponent, 5'd0, held_exponent1, 5'd0, held_exponent0};
    end
  end

  eq_sram_256x32 u_exponent_sram (
    .clk        (clk),
    .enable     (exponent_enable),
    .write      (exponent_write_q),
    .address    (exponent_address),
    .write_data (exponent_write_data),
    .read_data  (exponent_read_data)
  );

  // read returns
  // Read data is valid only in the cycle after the SRAM samples the read, so
  // each return is captured by a tag delayed through two stages.
  logic         read_issued;
  logic [1:0]   issued_index;
  logic         read_returned;
  logic [1:0]   returned_index;
  logic [1:0]   returned_store;
  logic [127:0] returned_pilot;
  logic [2:0]   returned_exponent;
  logic [2:0]   pilot_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      read_issued <= read_now;
      read_returned <= read_issued;
    end
    issued_index <= read_index;
    returned_index <= issued_index;
  end

  assign returned_store = process_base + returned_index;
  assign returned_pilot = store_read_data[returned_store];

  always_comb begin
    case (fetch_position)
      2'd1: returned_exponent = exponent_read_data[10:8];
      2'd2: returned_exponent = exponent_read_data[18:16];
      default: returned_exponent = exponent_read_data[2:0];
    endcase
  end

  for (genvar i = 0; i < 3; i++) begin : g_capture
    eq_clock_gate u_gate (
      .clk         (clk),
      .enable      ((read_returned && returned_index == 2'(i)) | rst),
      .test_enable (test_mode),
      .gated_clk   (pilot_clk[i])
    );
  end

  always_ff @(posedge pilot_clk[0]) begin
    pilot0 <= returned_pilot;
    exponent0 <= returned_exponent;
  end

  always_ff @(posedge pilot_clk[1]) begin
    pilot1 <= returned_pilot;
    exponent1 <= returned_exponent;
  end

  always_ff @(posedge pilot_clk[2]) begin
    pilot2 <= returned_pilot;
    exponent2 <= returned_exponent;
  end

  always_ff @(posedge clk) begin
    if (rst || fetch_start) begin
      fetch_done <= 1'b0;
    end else if (read_returned && returned_index == 2'd2) begin
      fetch_done <= 1'b1;
    end
  end

  // a fill never meets a read on one store, because the slot being read
  // holds its three stores busy
  // checks arm only after five reset cycles in a row, because the unreset
  // reset pipeline can pulse reset for up to four cycles at power-up
  bit       checks_armed = 1'b0;
  bit [2:0] reset_cycles = 3'd0;

  always @(posedge clk) begin
    if (!rst) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd5) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (reset_cycles == 3'd5) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(pop && read_now && head_store == read_store))
        else $error("pilot fill and read on store %0d", head_store);
      assert (!(word_valid && count == 3'd4))
        else $error("pilot word without credit");
    end
  end

endmodule
