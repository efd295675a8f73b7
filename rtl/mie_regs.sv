// ============================================================================
// mie_regs.sv  Control and status registers in the core clock
// ============================================================================

module mie_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [11:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_done,
  output logic [31:0] bus_rdata,
  output logic        bus_error,

  output logic        cfg_enable,
  output logic [19:0] cfg_map_base,
  output logic [1:0]  cfg_map_default,
  output logic        cfg_key_active,
  output logic [15:0] cfg_sweep_interval,
  output logic [3:0]  cfg_sweep_age,

  output logic        key_req_valid,
  output logic        key_req_table,
  output logic        key_req_slot,
  output logic [5:0]  key_req_index,
  output logic [63:0] key_req_data,
  input  logic        key_req_done,

  output logic        map_req_valid,
  output logic        map_req_write,
  output logic [13:0] map_req_index,
  output logic [1:0]  map_req_class,
  input  logic        map_req_done,
  input  logic        map_req_refused,
  input  logic [1:0]  map_req_rdata,

  input  logic        status_idle
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [31:0] ID_VALUE = 32'h4D49_4501;

  localparam logic [9:0] WORD_ID             = 10'h000;
  localparam logic [9:0] WORD_CTRL           = 10'h001;
  localparam logic [9:0] WORD_STATUS         = 10'h002;
  localparam logic [9:0] WORD_MAP_BASE       = 10'h004;
  localparam logic [9:0] WORD_MAP_DEFAULT    = 10'h005;
  localparam logic [9:0] WORD_MAP_INDEX      = 10'h006;
  localparam logic [9:0] WORD_MAP_CLASS      = 10'h007;
  localparam logic [9:0] WORD_KEY_CTRL       = 10'h008;
  localparam logic [9:0] WORD_KEY_INDEX      = 10'h009;
  localparam logic [9:0] WORD_KEY_DATA_LO    = 10'h00A;
  localparam logic [9:0] WORD_KEY_DATA_HI    = 10'h00B;
  localparam logic [9:0] WORD_SWEEP_INTERVAL = 10'h00C;
  localparam logic [9:0] WORD_SWEEP_AGE      = 10'h00D;

  // ==========================================================================
  // Access decode
  // ==========================================================================

  logic [9:0] word;
  logic       mapped;
  logic       start;
  logic       write_start;
  logic       index_invalid;

  assign word  = bus_addr[11:2];
  assign start = bus_valid && !bus_done && !key_req_valid && !map_req_valid;

  always_comb begin
    case (word)
      WORD_ID,
      WORD_CTRL,
      WORD_STATUS,
      WORD_MAP_BASE,
      WORD_MAP_DEFAULT,
      WORD_MAP_INDEX,
      WORD_MAP_CLASS,
      WORD_KEY_CTRL,
      WORD_KEY_INDEX,
      WORD_KEY_DATA_LO,
      WORD_KEY_DATA_HI,
      WORD_SWEEP_INTERVAL,
      WORD_SWEEP_AGE: mapped = bus_addr[1:0] == 2'b00;
      default:        mapped = 1'b0;
    endcase
  end

  assign write_start   = start && mapped && bus_write;
  assign index_invalid = !key_req_table && key_req_index > 6'd7;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic [31:0] key_data_low;
  logic [31:0] key_data_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable         <= 1'b0;
      cfg_map_base       <= '0;
      cfg_map_default    <= '0;
      map_req_index      <= '0;
      cfg_key_active     <= 1'b0;
      key_req_index      <= '0;
      key_req_table      <= 1'b0;
      key_req_slot       <= 1'b0;
      key_data_low       <= '0;
      key_data_high      <= '0;
      cfg_sweep_interval <= '0;
      cfg_sweep_age      <= '0;
    end else if (write_start) begin
      case (word)
        WORD_CTRL: begin
          cfg_enable <= bus_wdata[0];
        end
        WORD_MAP_BASE: begin
          cfg_map_base <= bus_wdata[19:0];
        end
        WORD_MAP_DEFAULT: begin
          cfg_map_default <= bus_wdata[1:0];
        end
        WORD_MAP_INDEX: begin
          map_req_index <= bus_wdata[13:0];
        end
        WORD_KEY_CTRL: begin
          cfg_key_active <= bus_wdata[0];
        end
        WORD_KEY_INDEX: begin
          key_req_index <= bus_wdata[5:0];
          key_req_table <= bus_wdata[8];
          key_req_slot  <= bus_wdata[12];
        end
        WORD_KEY_DATA_LO: begin
          key_data_low <= bus_wdata;
        end
        WORD_KEY_DATA_HI: begin
          if (!index_invalid) begin
            key_data_high <= bus_wdata;
          end
        end
        WORD_SWEEP_INTERVAL: begin
          cfg_sweep_interval <= bus_wdata[15:0];
        end
        WORD_SWEEP_AGE: begin
          cfg_sweep_age <= bus_wdata[3:0];
        end
        default: begin
        end
      endcase
    end
  end

  assign key_req_data = {key_data_high, key_data_low};

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (word)
      WORD_ID: begin
        read_value = ID_VALUE;
      end
      WORD_CTRL: begin
        read_value[0] = cfg_enable;
      end
      WORD_STATUS: begin
        read_value[0] = cfg_enable;
        read_value[1] = status_idle;
      end
      WORD_MAP_BASE: begin
        read_value[19:0] = cfg_map_base;
      end
      WORD_MAP_DEFAULT: begin
        read_value[1:0] = cfg_map_default;
      end
      WORD_MAP_INDEX: begin
        read_value[13:0] = map_req_index;
      end
      WORD_KEY_CTRL: begin
        read_value[0] = cfg_key_active;
      end
      WORD_KEY_INDEX: begin
        read_value[5:0] = key_req_index;
        read_value[8]   = key_req_table;
        read_value[12]  = key_req_slot;
      end
      WORD_SWEEP_INTERVAL: begin
        read_value[15:0] = cfg_sweep_interval;
      end
      WORD_SWEEP_AGE: begin
        read_value[3:0] = cfg_sweep_age;
      end
      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  // A request that the bridge withdraws (a management reset) still runs to
  // its done pulse, because the key and map units cannot abandon a write.
  // It then ends without bus_done, so a later access never takes its answer.
  logic withdrawn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      withdrawn     <= 1'b0;
      bus_done      <= 1'b0;
      bus_rdata     <= '0;
      bus_error     <= 1'b0;
      key_req_valid <= 1'b0;
      map_req_valid <= 1'b0;
      map_req_write <= 1'b0;
      map_req_class <= '0;
    end else begin
      bus_done <= 1'b0;

      // Access start
      if (start) begin
        bus_rdata <= '0;
        bus_error <= 1'b0;

        if (!mapped) begin
          bus_done  <= 1'b1;
          bus_error <= 1'b1;
        end else if (word == WORD_MAP_CLASS) begin
          map_req_valid <= 1'b1;
          map_req_write <= bus_write;
          map_req_class <= bus_wdata[1:0];
        end else if (word == WORD_KEY_DATA_HI && bus_write && !index_invalid) begin
          key_req_valid <= 1'b1;
        end else begin
          bus_done  <= 1'b1;
          bus_error <= word == WORD_KEY_DATA_HI && bus_write;
          if (!bus_write) begin
            bus_rdata <= read_value;
          end
        end
      end

      // Key entry write
      if (key_req_valid) begin
        if (!bus_valid) begin
          withdrawn <= 1'b1;
        end
        if (key_req_done) begin
          key_req_valid <= 1'b0;
          bus_done      <= bus_valid && !withdrawn;
          withdrawn     <= 1'b0;
        end
      end

      // Map access
      if (map_req_valid) begin
        if (!bus_valid) begin
          withdrawn <= 1'b1;
        end
        if (map_req_done) begin
          map_req_valid <= 1'b0;
          bus_done      <= bus_valid && !withdrawn;
          bus_error     <= map_req_write && map_req_refused;
          withdrawn     <= 1'b0;
          if (!map_req_write) begin
            bus_rdata[1:0] <= map_req_rdata;
          end
        end
      end
    end
  end

endmodule
