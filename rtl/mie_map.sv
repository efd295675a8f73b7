// ============================================================================
// mie_map.sv  Granularity map lookup and register access
// ============================================================================

module mie_map
  import mie_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [19:0]     cfg_map_base,
  input  logic [1:0]      cfg_map_default,

  input  logic [1:0]      lookup_valid,
  input  logic [33:0]     lookup_chunk,
  output logic [1:0][1:0] map_class,

  input  logic            map_req_valid,
  input  logic            map_req_write,
  input  logic [13:0]     map_req_index,
  input  logic [1:0]      map_req_class,
  output logic            map_req_done,
  output logic            map_req_refused,
  output logic [1:0]      map_req_rdata,

  output logic            check_valid,
  output logic [33:0]     check_chunk,
  input  logic            check_done,
  input  logic            check_hit
);

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_CHECK,
    ACCESS_READ,
    ACCESS_MERGE,
    ACCESS_WRITE,
    ACCESS_WAIT
  } access_t;

  access_t     access;
  logic        access_read;
  logic        access_write;
  logic [63:0] merged_word;
  logic [63:0] read_word;
  logic        read_half;

  // SRAM turns left over by lookups
  assign access_read  = (access == ACCESS_READ) & ~lookup_valid[0];
  assign access_write = (access == ACCESS_WRITE) & ~(|lookup_valid);

  assign check_valid = access == ACCESS_CHECK;
  assign check_chunk = {cfg_map_base, map_req_index};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access          <= ACCESS_IDLE;
      map_req_done    <= 1'b0;
      map_req_refused <= 1'b0;
    end else begin
      map_req_done    <= 1'b0;
      map_req_refused <= 1'b0;
      case (access)
        ACCESS_IDLE: begin
          if (map_req_valid) begin
            access <= map_req_write ? ACCESS_CHECK : ACCESS_READ;
          end
        end
        ACCESS_CHECK: begin
          if (check_done) begin
            if (check_hit) begin
              access          <= ACCESS_WAIT;
              map_req_done    <= 1'b1;
              map_req_refused <= 1'b1;
            end else begin
              access <= ACCESS_READ;
            end
          end
        end
        ACCESS_READ: begin
          if (access_read) begin
            access <= ACCESS_MERGE;
          end
        end
        ACCESS_MERGE: begin
          if (map_req_write) begin
            access <= ACCESS_WRITE;
          end else begin
            access       <= ACCESS_WAIT;
            map_req_done <= 1'b1;
          end
        end
        ACCESS_WRITE: begin
          if (access_write) begin
            access       <= ACCESS_WAIT;
            map_req_done <= 1'b1;
          end
        end
        default: begin
          if (!map_req_valid) begin
            access <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Read-modify-write of one 32-entry word
  logic        merge_clk;
  logic [63:0] field_mask;

  // The field is replaced through a mask rather than a variable part-select
  // write, which synthesis turns into a select with a negative offset that
  // the simulator reads as zero.
  assign field_mask = 64'd3 << {map_req_index[4:0], 1'b0};

  mie_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      ((access == ACCESS_MERGE) & map_req_write),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merged_word <= (read_word & ~field_mask) | ({32{map_req_class}} & field_mask);
  end

  always_ff @(posedge clk) begin
    if (access == ACCESS_MERGE) begin
      map_req_rdata <= read_word[{map_req_index[4:0], 1'b0} +: 2];
    end
  end

  // ==========================================================================
  // Map copies
  // ==========================================================================

  logic [1:0]            lookup_inside;
  logic [1:0][1:0][63:0] half_word;
  logic [1:0]            inside_q;
  logic [1:0]            half_q;
  logic [1:0][4:0]       field_q;
  logic [1:0]            lookup_valid_q;

  for (genvar d = 0; d < 2; d++) begin : g_dir
    assign lookup_inside[d] = lookup_valid[d] & (lookup_chunk[33:14] == cfg_map_base);

    for (genvar h = 0; h < 2; h++) begin : g_half
      logic       enable;
      logic       write;
      logic [7:0] address;

      assign write   = access_write & (map_req_index[13] == h[0]);
      assign enable  = (lookup_inside[d] & (lookup_chunk[13] == h[0])) | write
                       | ((d == 0) & access_read & (map_req_index[13] == h[0]));
      assign address = lookup_valid[d] ? lookup_chunk[12:5] : map_req_index[12:5];

      mie_sram_map u_map (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (merged_word),
        .read_data  (half_word[d][h])
      );
    end

    // Class of the latest lookup, held until the next one
    always_ff @(posedge clk) begin
      if (lookup_valid[d]) begin
        inside_q[d] <= lookup_inside[d];
        half_q[d]   <= lookup_chunk[13];
        field_q[d]  <= lookup_chunk[4:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        map_class[d] <= 2'd0;
      end else if (lookup_valid_q[d]) begin
        map_class[d] <= inside_q[d] ? half_word[d][half_q[d]][{field_q[d], 1'b0} +: 2]
                                    : cfg_map_default;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid_q <= 2'b0;
    end else begin
      lookup_valid_q <= lookup_valid;
    end
  end

  // Register access reads the write direction's copy
  always_ff @(posedge clk) begin
    if (access_read) begin
      read_half <= map_req_index[13];
    end
  end

  assign read_word = half_word[0][read_half];

endmodule
