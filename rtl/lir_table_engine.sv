// ----------------------------------------------------------------------------
// lir_table_engine.sv    Register file, table commands and counters
// ----------------------------------------------------------------------------

module lir_table_engine
  import lir_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // Ring node handshake
  input  logic                                    request,
  input  logic                                    request_write,
  input  logic [15:0]                             request_address,
  input  logic [31:0]                             request_data,
  input  logic                                    node_running,
  output logic                                    core_ack,
  output logic                                    core_done,
  output logic [1:0]                              response_status,
  output logic [31:0]                             response_data,
  output logic                                    core_in_reset,

  // Slots entering KEY and MERGE
  input  logic                                    in_valid,
  input  logic                                    gather_valid,

  // Command to the tables
  output logic [ROW_WIDTH-1:0]                    command_data,
  output logic [SUBIF_WIDTH-1:0]                  command_index,
  output logic                                    command_write,
  output logic                                    readback_raw,
  output logic [ROW_WIDTH-1:0]                    bank_write_row,
  output logic [RECORD_WIDTH-1:0]                 attr_write_record,
  output logic [PROFILES-1:0]                     bank_command,
  output logic [PROFILES-1:0]                     profile_write,
  output logic                                    overflow_write,
  output logic                                    record_command,

  // Readback
  input  logic [PROFILES-1:0][PROFILE_WIDTH-1:0]  profile,
  input  logic [OVERFLOW_WIDTH-1:0]               overflow_entry,
  input  logic [PROFILES-1:0][ROW_WIDTH-1:0]      bank_readback_row,
  input  logic [PROFILES-1:0][3:0]                bank_readback_status,
  input  logic [RECORD_WIDTH-1:0]                 record_readback,
  input  logic [1:0]                              record_status,

  // Results leaving ECC
  input  logic                                    ecc_valid,
  input  logic                                    ecc_bank_corrected,
  input  logic                                    ecc_bank_uncorrectable,
  input  logic                                    ecc_attr_corrected,
  input  logic                                    ecc_attr_uncorrectable,

  output logic [SUBIF_WIDTH-1:0]                  default_subif
);

  // Register addresses
  localparam logic [15:0] ADDRESS_CMD_DATA0     = 16'h0000;
  localparam logic [15:0] ADDRESS_CMD_DATA1     = 16'h0001;
  localparam logic [15:0] ADDRESS_CMD_DATA2     = 16'h0002;
  localparam logic [15:0] ADDRESS_CMD_DATA3     = 16'h0003;
  localparam logic [15:0] ADDRESS_CMD           = 16'h0004;
  localparam logic [15:0] ADDRESS_CMD_STATUS    = 16'h0005;
  localparam logic [15:0] ADDRESS_DEFAULT_SUBIF = 16'h0008;
  localparam logic [15:0] ADDRESS_COUNTER0      = 16'h0010;
  localparam logic [15:0] ADDRESS_COUNTER1      = 16'h0011;
  localparam logic [15:0] ADDRESS_COUNTER2      = 16'h0012;
  localparam logic [15:0] ADDRESS_COUNTER3      = 16'h0013;

  localparam int COUNTERS = 4;

  // ==========================================================================
  // Ring handshake
  // ==========================================================================

  logic request_synced;
  logic ring_running;
  logic request_released;
  logic capture;
  logic register_write;

  lir_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  // The ring node's reset state comes from the node's own register, which
  // falls at the ring edge that clears request. So the request is seen here
  // for a ring cycle before the reset state falls, and a request that the
  // node opened is always captured, however each synchronizer resolves.
  lir_sync u_ring_reset_sync (
    .clk (clk),
    .d   (node_running),
    .q   (ring_running)
  );

  always_ff @(posedge clk) begin
    core_in_reset <= !rst_n;
  end

  // A request still high from before a core reset has already been
  // answered in reset by the node, so a low request must be seen first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_released <= 1'b0;
    end else if (!request_synced) begin
      request_released <= 1'b1;
    end
  end

  typedef enum logic [3:0] {
    IDLE,
    STAGING,
    WAIT_HASH,
    SLOT_KEY,
    SLOT_HASH,
    SLOT_READ,
    WAIT_FETCH,
    SLOT_MERGE,
    SLOT_FETCH,
    SLOT_ATTR,
    ANSWER
  } state_t;

  state_t state;
  state_t next_state;

  // Request fields are held by the node while request is high, and are
  // read here only in the capture cycle.
  assign capture        = (state == IDLE) & request_synced & request_released & ring_running;
  assign register_write = capture & request_write;

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic [1:0]             command_target;
  logic                   command_read;
  logic                   command_raw;
  logic [2:0]             command_bank;
  logic [3:0]             command_status;
  logic [31:0]            count [COUNTERS];
  logic                   readback_load;
  logic [ROW_WIDTH-1:0]   readback_data;
  logic [3:0]             readback_status;

  // Command data words
  for (genvar word = 0; word < 4; word++) begin : g_data
    logic        data_write;
    logic        data_clk;
    logic [31:0] data_word;

    assign data_write = register_write & (request_address == ADDRESS_CMD_DATA0 + 16'(word));

    lir_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (data_write | readback_load | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (!rst_n) begin
        data_word <= '0;
      end else if (data_write) begin
        data_word <= request_data;
      end else begin
        data_word <= readback_data[word*32 +: 32];
      end
    end

    assign command_data[word*32 +: 32] = data_word;
  end

  // Command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_target <= TARGET_BANK;
      command_read   <= 1'b0;
      command_raw    <= 1'b0;
      command_bank   <= '0;
      command_index  <= '0;
    end else if (register_write && request_address == ADDRESS_CMD) begin
      command_target <= request_data[1:0];
      command_read   <= request_data[2];
      command_raw    <= request_data[3];
      command_bank   <= request_data[6:4];
      command_index  <= request_data[25:16];
    end
  end

  assign command_write = !command_read;
  assign readback_raw  = command_raw;

  // Command status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_status <= '0;
    end else if (readback_load) begin
      command_status <= readback_status;
    end
  end

  // Default subinterface, taken as the request opens
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      default_subif <= '0;
    end else if (register_write && request_address == ADDRESS_DEFAULT_SUBIF) begin
      default_subif <= request_data[SUBIF_WIDTH-1:0];
    end
  end

  // Error counters
  // A clear in the same cycle as a count wins.
  logic [COUNTERS-1:0] count_event;

  assign count_event = {COUNTERS{ecc_valid}} & {ecc_attr_uncorrectable,
                                                ecc_attr_corrected,
                                                ecc_bank_uncorrectable,
                                                ecc_bank_corrected};

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic count_clear;

    assign count_clear = register_write & (request_address == ADDRESS_COUNTER0 + 16'(c));

    always_ff @(posedge clk) begin
      if (!rst_n || count_clear) begin
        count[c] <= '0;
      end else if (count_event[c] && !(&count[c])) begin
        count[c] <= count[c] + 32'd1;
      end
    end
  end

  // Register read
  logic [31:0] register_value;
  logic        address_known;

  always_comb begin
    address_known  = 1'b1;
    register_value = '0;
    case (request_address)
      ADDRESS_CMD_DATA0:     register_value = command_data[31:0];
      ADDRESS_CMD_DATA1:     register_value = command_data[63:32];
      ADDRESS_CMD_DATA2:     register_value = command_data[95:64];
      ADDRESS_CMD_DATA3:     register_value = command_data[127:96];
      ADDRESS_CMD:           register_value = {6'd0, command_index, 9'd0, command_bank, command_raw, command_read, command_target};
      ADDRESS_CMD_STATUS:    register_value = {28'd0, command_status};
      ADDRESS_DEFAULT_SUBIF: register_value = {22'd0, default_subif};
      ADDRESS_COUNTER0:      register_value = count[0];
      ADDRESS_COUNTER1:      register_value = count[1];
      ADDRESS_COUNTER2:      register_value = count[2];
      ADDRESS_COUNTER3:      register_value = count[3];
      default:               address_known  = 1'b0;
    endcase
  end

  // ==========================================================================
  // Command sequence
  // ==========================================================================

  // The SLOT_ states name the stage that holds the command's idle slot. A
  // slot is taken when the one entering KEY or MERGE is empty, so the
  // command acts at the next HASH or FETCH edge.
  logic command_bad;

  always_comb begin
    case (command_target)
      TARGET_BANK:     command_bad = (command_bank >= 3'(PROFILES)) | (|command_index[9:8]);
      TARGET_ATTR:     command_bad = 1'b0;
      TARGET_OVERFLOW: command_bad = |command_index[9:4];
      TARGET_PROFILE:  command_bad = command_index >= 10'(PROFILES);
    endcase
  end

  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (capture) begin
          if (request_write && request_address == ADDRESS_CMD) begin
            next_state = STAGING;
          end else begin
            next_state = ANSWER;
          end
        end
      end
      STAGING: begin
        if (command_bad) begin
          next_state = ANSWER;
        end else if (command_target == TARGET_ATTR) begin
          next_state = WAIT_FETCH;
        end else begin
          next_state = WAIT_HASH;
        end
      end
      WAIT_HASH: begin
        if (!in_valid) begin
          next_state = SLOT_KEY;
        end
      end
      SLOT_KEY: begin
        if (command_read && command_target == TARGET_BANK) begin
          next_state = SLOT_HASH;
        end else begin
          next_state = ANSWER;
        end
      end
      SLOT_HASH: begin
        next_state = SLOT_READ;
      end
      SLOT_READ: begin
        next_state = ANSWER;
      end
      WAIT_FETCH: begin
        if (!gather_valid) begin
          next_state = SLOT_MERGE;
        end
      end
      SLOT_MERGE: begin
        if (command_read) begin
          next_state = SLOT_FETCH;
        end else begin
          next_state = ANSWER;
        end
      end
      SLOT_FETCH: begin
        next_state = SLOT_ATTR;
      end
      SLOT_ATTR: begin
        next_state = ANSWER;
      end
      // ANSWER, and any unused code, waits for the request to fall
      default: begin
        if (!request_synced) begin
          next_state = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      core_ack  <= 1'b0;
      core_done <= 1'b0;
    end else begin
      state     <= next_state;
      core_ack  <= (next_state != IDLE);
      core_done <= (next_state == ANSWER);
    end
  end

  // Response, held while done is high
  always_ff @(posedge clk) begin
    if (capture) begin
      response_status <= address_known ? STATUS_DONE : STATUS_BAD_ADDR;
      response_data   <= (request_write || !address_known) ? 32'd0 : register_value;
    end else if (state == STAGING && command_bad) begin
      response_status <= STATUS_BAD_ADDR;
    end
  end

  // ==========================================================================
  // Slot strobes
  // ==========================================================================

  logic slot_key;

  assign slot_key       = (state == SLOT_KEY);
  assign overflow_write = slot_key & (command_target == TARGET_OVERFLOW) & command_write;
  assign record_command = (state == SLOT_MERGE);

  for (genvar p = 0; p < PROFILES; p++) begin : g_profile
    assign bank_command[p]  = slot_key & (command_target == TARGET_BANK) & (command_bank == 3'(p));
    assign profile_write[p] = slot_key & (command_target == TARGET_PROFILE) & command_write & (command_index == 10'(p));
  end

  // ==========================================================================
  // Check bits
  // ==========================================================================

  // The 56-bit record code is the 57-bit code with data bit 56 at zero, so
  // one encoder serves way 0 and attribute records. The staged bits follow
  // CMD and the data words, which hold still while a command waits.
  logic [ENTRY_DATA-1:0]  low_data;
  logic [CHECK_WIDTH-1:0] low_check;
  logic [CHECK_WIDTH-1:0] high_check;
  logic [CHECK_WIDTH-1:0] staged_low_check;
  logic [CHECK_WIDTH-1:0] staged_high_check;
  logic                   record_target;

  assign record_target = (command_target == TARGET_ATTR);
  assign low_data      = {command_data[56] & !record_target, command_data[55:0]};

  lir_secded_encode #(
    .DATA_WIDTH (ENTRY_DATA)
  ) u_low_encode (
    .data  (low_data),
    .check (low_check)
  );

  lir_secded_encode #(
    .DATA_WIDTH (ENTRY_DATA)
  ) u_high_encode (
    .data  (command_data[ENTRY_WIDTH +: ENTRY_DATA]),
    .check (high_check)
  );

  always_ff @(posedge clk) begin
    staged_high_check <= command_raw ? command_data[127:121] : high_check;
    if (!command_raw) begin
      staged_low_check <= low_check;
    end else if (record_target) begin
      staged_low_check <= command_data[62:56];
    end else begin
      staged_low_check <= command_data[63:57];
    end
  end

  assign bank_write_row    = {staged_high_check,
                              command_data[ENTRY_WIDTH +: ENTRY_DATA],
                              staged_low_check,
                              command_data[ENTRY_DATA-1:0]};
  assign attr_write_record = {1'b0, staged_low_check, command_data[ATTR_WIDTH-1:0]};

  // ==========================================================================
  // Readback
  // ==========================================================================

  // Profile and overflow reads are taken at the HASH edge, bank rows at
  // CHECK and records at ECC.
  assign readback_load = (slot_key & command_read & (command_target != TARGET_BANK))
                       | (state == SLOT_READ)
                       | (state == SLOT_ATTR);

  always_comb begin
    readback_data   = '0;
    readback_status = '0;
    case (command_target)
      TARGET_BANK: begin
        for (int p = 0; p < PROFILES; p++) begin
          if (command_bank == 3'(p)) begin
            readback_data   = bank_readback_row[p];
            readback_status = bank_readback_status[p];
          end
        end
      end
      TARGET_ATTR: begin
        readback_data[RECORD_WIDTH-1:0] = record_readback;
        readback_status                 = {1'b0, record_status[1], 1'b0, record_status[0]};
      end
      TARGET_OVERFLOW: begin
        readback_data[OVERFLOW_WIDTH-1:0] = overflow_entry;
      end
      TARGET_PROFILE: begin
        for (int p = 0; p < PROFILES; p++) begin
          if (command_index == 10'(p)) begin
            readback_data[PROFILE_WIDTH-1:0] = profile[p];
          end
        end
      end
    endcase
  end

endmodule
