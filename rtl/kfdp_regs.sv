module kfdp_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         req_level,
  input  logic         req_we,
  input  logic [11:0]  req_addr,
  input  logic [31:0]  req_wdata,
  output logic         ack_level,
  output logic [31:0]  ack_rdata,
  input  logic         strip_busy,
  output logic         strip_start,
  output logic [10:0]  cfg_width,
  output logic [11:0]  cfg_rows,
  output logic [5:0]   cfg_shell,
  output logic [31:0]  cfg_scale,
  output logic [15:0]  cfg_cm,
  output logic         mat_we,
  output logic [7:0]   mat_addr,
  output logic [127:0] mat_wdata,
  output logic         prof_we,
  output logic [7:0]   prof_addr,
  output logic [63:0]  prof_wdata
);

  localparam logic [31:0] ID_VALUE = 32'h4B464450;
  localparam logic [2:0] ADDR_ID = 3'd0;
  localparam logic [2:0] ADDR_CTRL = 3'd1;
  localparam logic [2:0] ADDR_STATUS = 3'd2;
  localparam logic [2:0] ADDR_WIDTH = 3'd3;
  localparam logic [2:0] ADDR_ROWS = 3'd4;
  localparam logic [2:0] ADDR_SHELL = 3'd5;
  localparam logic [2:0] ADDR_SCALE = 3'd6;
  localparam logic [2:0] ADDR_TSTEP = 3'd7;

  logic        req_seen;
  logic        capture;
  logic        execute;
  logic        access_we;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        regs_clk;
  logic        busy;
  logic        refused;
  logic        config_valid;
  logic        config_check;
  logic        in_regs;
  logic        in_material;
  logic        in_profile;
  logic [2:0]  reg_select;
  logic        start_write;
  logic        clear_write;
  logic        guarded;
  logic        refuse;
  logic        accept;
  logic [31:0] read_value;
  logic [31:0] material_stage [3];
  logic [31:0] material_last;
  logic [31:0] profile_stage;
  logic [31:0] profile_last;

  // request level from the register port
  // the level is reset in its own domain, so this synchronizer takes no reset
  kfdp_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_req_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(req_level),
    .q(req_seen)
  );

  // capture the held fields, execute, then acknowledge
  assign capture = req_seen & ~ack_level & ~execute;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      execute <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      execute <= capture;
      if (execute) begin
        ack_level <= 1'b1;
      end else if (!req_seen) begin
        ack_level <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      access_we <= req_we;
      access_addr <= req_addr;
      access_wdata <= req_wdata;
    end
  end

  // decode
  assign busy = strip_busy | strip_start;
  assign in_regs = access_addr[11:3] == 9'd0;
  assign in_material = access_addr[11:10] == 2'b01;
  assign in_profile = access_addr[11:9] == 3'b100;
  assign reg_select = access_addr[2:0];
  assign start_write = access_we & in_regs & (reg_select == ADDR_CTRL) & access_wdata[0];
  assign clear_write = access_we & in_regs & (reg_select == ADDR_CTRL) & access_wdata[1];
  assign guarded = access_we & (in_material | in_profile | (in_regs & (reg_select >= ADDR_WIDTH)) | start_write);

  // a refused write has no effect beyond REFUSED
  assign refuse = (guarded & busy) | (start_write & ~config_valid);
  assign accept = execute & access_we & ~refuse;

  // configuration check
  assign config_check = (cfg_width[1:0] == 2'd0)
                      & (cfg_width >= 11'd4)
                      & (cfg_width <= 11'd1024)
                      & (cfg_rows != 12'd0)
                      & (cfg_shell[1:0] == 2'd0)
                      & (cfg_shell <= 6'd32)
                      & ({4'd0, cfg_shell, 1'b0} <= cfg_width);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_valid <= 1'b0;
    end else begin
      config_valid <= config_check;
    end
  end

  // status and strip start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused <= 1'b0;
      strip_start <= 1'b0;
    end else begin
      strip_start <= accept & start_write;
      if (execute && access_we && refuse) begin
        refused <= 1'b1;
      end else if (accept && clear_write) begin
        refused <= 1'b0;
      end
    end
  end

  // configuration registers
  kfdp_clock_gate u_regs_gate (
    .clk(clk),
    .enable(accept | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(regs_clk)
  );

  always_ff @(posedge regs_clk) begin
    if (!rst_n) begin
      cfg_width <= 11'd1024;
      cfg_rows <= 12'd8;
      cfg_shell <= 6'd0;
      cfg_scale <= 32'd0;
      cfg_cm <= 16'd0;
    end else if (in_regs) begin
      case (reg_select)
        ADDR_WIDTH: cfg_width <= access_wdata[10:0];
        ADDR_ROWS: cfg_rows <= access_wdata[11:0];
        ADDR_SHELL: cfg_shell <= access_wdata[5:0];
        ADDR_SCALE: cfg_scale <= access_wdata;
        ADDR_TSTEP: cfg_cm <= access_wdata[15:0];
        default: begin
        end
      endcase
    end
  end

  // table word staging
  // These registers load only on an accepted write, because regs_clk also runs in reset and
  // they have no reset of their own.
  always_ff @(posedge regs_clk) begin
    if (accept && in_material) begin
      case (access_addr[1:0])
        2'd0: material_stage[0] <= access_wdata;
        2'd1: material_stage[1] <= access_wdata;
        2'd2: material_stage[2] <= access_wdata;
        default: material_last <= access_wdata;
      endcase
    end
    if (accept && in_profile) begin
      if (access_addr[0]) begin
        profile_last <= access_wdata;
      end else begin
        profile_stage <= access_wdata;
      end
    end
    if (accept && in_material && access_addr[1:0] == 2'd3) begin
      mat_addr <= access_addr[9:2];
    end
    if (accept && in_profile && access_addr[0]) begin
      prof_addr <= access_addr[8:1];
    end
  end

  // table writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mat_we <= 1'b0;
      prof_we <= 1'b0;
    end else begin
      mat_we <= accept & in_material & (access_addr[1:0] == 2'd3);
      prof_we <= accept & in_profile & access_addr[0];
    end
  end

  assign mat_wdata = {material_last, material_stage[2], material_stage[1], material_stage[0]};
  assign prof_wdata = {profile_last, profile_stage};

  // read data, held while ack_level is high
  always_comb begin
    read_value = 32'd0;
    if (in_regs) begin
      case (reg_select)
        ADDR_ID: read_value = ID_VALUE;
        ADDR_STATUS: read_value = {30'd0, refused, busy};
        ADDR_WIDTH: read_value = {21'd0, cfg_width};
        ADDR_ROWS: read_value = {20'd0, cfg_rows};
        ADDR_SHELL: read_value = {26'd0, cfg_shell};
        ADDR_SCALE: read_value = cfg_scale;
        ADDR_TSTEP: read_value = {16'd0, cfg_cm};
        default: read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      ack_rdata <= access_we ? 32'd0 : read_value;
    end
  end

endmodule
