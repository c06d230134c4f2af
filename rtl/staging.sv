// Two-bank superblock staging of one port with its write buffer, read path and output registers.
module staging (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         sb_valid,
  input  logic [256:0] sb_data,
  input  logic [20:0]  sb_side,
  output logic         sb_ready,
  input  logic         wbank,
  input  logic         read_bank,
  input  logic         slot_valid,
  input  logic         slot_data,
  output logic [1:0]   bank_idle,
  output logic [6:0]   bank0_level,
  output logic [6:0]   bank1_level,
  output logic [256:0] tx_data,
  output logic         tx_stuff,
  output logic         tx_valid,
  output logic [17:0]  last_seq,
  output logic [1:0]   last_mode,
  output logic         event_sent,
  output logic         event_stuffed,
  output logic         event_empty
);

  // BANK STATE
  logic [6:0] fill [2];               // written plus buffered entries
  logic [6:0] stored [2];             // entries written to the SRAM
  logic [5:0] write_ptr [2];
  logic [5:0] read_ptr [2];

  // READ PIPELINE
  logic       read_en;
  logic       read_sel;
  logic [5:0] read_addr;
  logic       answer_1;
  logic       empty_1;
  logic       answer_2;
  logic       select_0;             // answer from bank 0
  logic       select_1;             // answer from bank 1
  logic       hold;                 // no answer
  logic       empty_2;

  // WRITE BUFFER
  logic         head_valid;
  logic         head_bank;
  logic [255:0] head_payload;
  logic [20:0]  head_side;

  logic head_write;
  logic push;
  logic head_load;
  logic head_gclk;

  // SRAM
  logic [1:0]   ram_ce;
  logic [1:0]   ram_we;
  logic [5:0]   ram_addr [2];
  logic [255:0] payload_rdata [2];
  logic [20:0]  side_rdata [2];

  // ACCEPT FROM THE TRANSCODER
  // One buffer entry is enough: the mapper takes no strobe in the cycle after an accepted one,
  // so a bank is never read in two adjacent cycles, and the transcoder offers no superblock in
  // the cycle after one is taken. A waiting head is therefore always written before the next
  // superblock is taken (specification, Staging and memories).
  assign sb_ready = !fill[wbank][6];
  assign push = sb_valid && sb_ready;

  // The head is written in any cycle in which its bank is not read.
  assign head_write = head_valid && !(read_en && (read_sel == head_bank));

  assign head_load = push;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_load || (head_valid && !head_write);
    end
  end

  // A superblock taken while a read holds the head would overwrite it.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && head_valid && !head_write))
        else $error("staging: superblock taken while a read holds the write buffer's head");
    end
  end

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    head_bank <= wbank;
    head_side <= sb_side;
    head_payload <= sb_data[256:1];
  end

  // SLOT READ REQUEST
  // A data slot that finds nothing written in its bank is answered as stuff.
  logic [1:0] bank_stored;
  logic       read_found;
  logic       read_go;
  logic       slot_empty;

  assign bank_stored[0] = |stored[0];
  assign bank_stored[1] = |stored[1];
  assign read_found = bank_stored[read_bank];
  assign read_go = slot_valid && slot_data && read_found;
  assign slot_empty = slot_valid && slot_data && !read_found;

  // POINTERS AND LEVELS
  // A read is taken off the counts in its SRAM cycle rather than in the slot decision, which
  // keeps the counters out of the decision path. The next slot is at least two cycles later
  // and sees the updated counts.
  logic [1:0] bank_push;
  logic [1:0] bank_write;
  logic [1:0] bank_read;

  for (genvar b = 0; b < 2; b++) begin : g_bank_state
    assign bank_push[b] = push && (wbank == b);
    assign bank_write[b] = head_write && (head_bank == b);
    assign bank_read[b] = read_en && (read_sel == b);
    assign bank_idle[b] = (fill[b] == 7'd0);

    always_ff @(posedge clk) begin
      if (reset) begin
        fill[b] <= 7'd0;
        stored[b] <= 7'd0;
        write_ptr[b] <= 6'd0;
        read_ptr[b] <= 6'd0;
      end else begin
        if (bank_push[b] && !bank_read[b]) begin
          fill[b] <= fill[b] + 7'd1;
        end else if (!bank_push[b] && bank_read[b]) begin
          fill[b] <= fill[b] - 7'd1;
        end

        if (bank_write[b] && !bank_read[b]) begin
          stored[b] <= stored[b] + 7'd1;
        end else if (!bank_write[b] && bank_read[b]) begin
          stored[b] <= stored[b] - 7'd1;
        end

        if (bank_write[b]) begin
          write_ptr[b] <= write_ptr[b] + 6'd1;
        end

        if (bank_read[b]) begin
          read_ptr[b] <= read_ptr[b] + 6'd1;
        end
      end
    end
  end

  assign bank0_level = fill[0];
  assign bank1_level = fill[1];

  // READ PIPELINE
  always_ff @(posedge clk) begin
    if (reset) begin
      read_en <= 1'b0;
      answer_1 <= 1'b0;
      empty_1 <= 1'b0;
      answer_2 <= 1'b0;
      select_0 <= 1'b0;
      select_1 <= 1'b0;
      hold <= 1'b1;
      empty_2 <= 1'b0;
    end else begin
      read_en <= read_go;
      answer_1 <= slot_valid;
      empty_1 <= slot_empty;
      answer_2 <= answer_1;
      select_0 <= read_en && !read_sel;
      select_1 <= read_en && read_sel;
      hold <= !answer_1;
      empty_2 <= empty_1;
    end
  end

  always_ff @(posedge clk) begin
    read_sel <= read_bank;
    read_addr <= read_ptr[read_bank];
  end

  // BANKS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign ram_ce[b] = bank_read[b] || bank_write[b];
    assign ram_we[b] = bank_write[b];
    assign ram_addr[b] = bank_read[b] ? read_addr : write_ptr[b];

    staging_ram_payload u_payload (
      .clk   (clk),
      .ce    (ram_ce[b]),
      .we    (ram_we[b]),
      .addr  (ram_addr[b]),
      .wdata (head_payload),
      .rdata (payload_rdata[b])
    );

    staging_ram_side u_side (
      .clk   (clk),
      .ce    (ram_ce[b]),
      .we    (ram_we[b]),
      .addr  (ram_addr[b]),
      .wdata (head_side),
      .rdata (side_rdata[b])
    );
  end

  // OUTPUT REGISTERS
  // The select and hold terms come straight from registers, so the SRAM data passes a single
  // AO222 level and a stuff answer has both selects low. The output bank is left ungated to
  // keep its clock arrival uniform along the edge.
  logic [256:0] word_0;
  logic [256:0] word_1;

  assign word_0 = {payload_rdata[0], side_rdata[0][0]};
  assign word_1 = {payload_rdata[1], side_rdata[1][0]};

  always_ff @(posedge clk) begin
    tx_data <= ({257{select_0}} & word_0) | ({257{select_1}} & word_1) | ({257{hold}} & tx_data);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_valid <= 1'b0;
      tx_stuff <= 1'b0;
      event_empty <= 1'b0;
    end else begin
      tx_valid <= answer_2;
      tx_stuff <= answer_2 && !select_0 && !select_1;
      event_empty <= empty_2;
    end
  end

  assign event_sent = tx_valid && !tx_stuff;
  assign event_stuffed = tx_valid && tx_stuff;

  // LAST SUPERBLOCK SENT
  logic [20:1] last_side;

  assign last_side = select_1 ? side_rdata[1][20:1] : side_rdata[0][20:1];

  always_ff @(posedge clk) begin
    if (reset) begin
      last_seq <= 18'd0;
      last_mode <= 2'd0;
    end else if (select_0 || select_1) begin
      last_seq <= last_side[20:3];
      last_mode <= last_side[2:1];
    end
  end

endmodule
