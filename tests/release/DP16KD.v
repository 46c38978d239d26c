// Behavioural model of the ECP5 DP16KD for netlist simulation, in the modes that synth_ecp5 uses.
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter WID = 0,
  parameter INIT_DATA = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0
) (
  input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
              DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
              ADA3, ADA2, ADA1, ADA0,
  input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
              DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
              DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
              ADB3, ADB2, ADB1, ADB0,
  input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
              DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // STORAGE
  // 1,024 words of 18 bits. A 9-bit word is one half of a stored word and a 36-bit word
  // two stored words, low half at the even address, as the Yosys memory mapper assumes.
  localparam [64*320-1:0] INIT_ALL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };

  reg [17:0] memory [0:1023];
  integer i;

  initial begin
    if (!(DATA_WIDTH_A == DATA_WIDTH_B && (DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36))
        || REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CSDECODE_A != "0b000" || CSDECODE_B != "0b000") begin
      $display("DP16KD %m: mode not modelled (widths %0d and %0d)", DATA_WIDTH_A, DATA_WIDTH_B);
      $fatal(1, "DP16KD mode not modelled");
    end
    for (i = 0; i < 1024; i = i + 1)
      memory[i] = INIT_ALL[(i / 16) * 320 + (i % 16) * 20 +: 18];
  end

  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                        DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                        DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
                           ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
                           ADB3, ADB2, ADB1, ADB0};
  wire clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;
  wire select_a = {CSA2, CSA1, CSA0} == 3'b000;
  wire select_b = {CSB2, CSB1, CSB0} == 3'b000;

  reg [17:0] out_a = 18'h0;
  reg [17:0] out_b = 18'h0;
  reg [17:0] out_wide = 18'h0;          // low half of a 36-bit read
  wire [17:0] pins_a = DATA_WIDTH_B == 36 ? out_wide : out_a;
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = pins_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;
  wire async_reset_a = RESETMODE == "ASYNC" ? RSTA : 1'b0;
  wire async_reset_b = RESETMODE == "ASYNC" ? RSTB : 1'b0;

  // Writes and reads are nonblocking, so a read on the other port in the cycle of a write
  // to the same word returns the old contents, which the silicon does not promise.

  // PORT A
  // In the 36-bit mode port A writes both halves, with byte enables on ADA3:0, and port B
  // reads both halves onto DOA and DOB.
  always @(posedge clock_a) begin
    if (CEA && select_a && WEA) begin
      if (DATA_WIDTH_A == 36) begin
        if (ADA0) memory[{address_a[13:5], 1'b0}][8:0]  <= data_a[8:0];
        if (ADA1) memory[{address_a[13:5], 1'b0}][17:9] <= data_a[17:9];
        if (ADA2) memory[{address_a[13:5], 1'b1}][8:0]  <= data_b[8:0];
        if (ADA3) memory[{address_a[13:5], 1'b1}][17:9] <= data_b[17:9];
      end else if (DATA_WIDTH_A == 18) begin
        if (ADA0) memory[address_a[13:4]][8:0]  <= data_a[8:0];
        if (ADA1) memory[address_a[13:4]][17:9] <= data_a[17:9];
      end else if (address_a[3]) begin
        memory[address_a[13:4]][17:9] <= data_a[8:0];
      end else begin
        memory[address_a[13:4]][8:0] <= data_a[8:0];
      end
    end
  end

  always @(posedge clock_a or posedge async_reset_a) begin
    if (async_reset_a || RSTA) begin
      out_a <= 18'h0;
    end else if (CEA && select_a && DATA_WIDTH_A != 36) begin
      if (!WEA || WRITEMODE_A == "READBEFOREWRITE") begin
        if (DATA_WIDTH_A == 18) out_a <= memory[address_a[13:4]];
        else out_a <= {9'h0, address_a[3] ? memory[address_a[13:4]][17:9] : memory[address_a[13:4]][8:0]};
      end else if (WRITEMODE_A == "WRITETHROUGH") begin
        out_a <= data_a;
      end
    end
  end

  // PORT B
  always @(posedge clock_b) begin
    if (CEB && select_b && WEB && DATA_WIDTH_B != 36) begin
      if (DATA_WIDTH_B == 18) begin
        if (ADB0) memory[address_b[13:4]][8:0]  <= data_b[8:0];
        if (ADB1) memory[address_b[13:4]][17:9] <= data_b[17:9];
      end else if (address_b[3]) begin
        memory[address_b[13:4]][17:9] <= data_b[8:0];
      end else begin
        memory[address_b[13:4]][8:0] <= data_b[8:0];
      end
    end
  end

  always @(posedge clock_b or posedge async_reset_b) begin
    if (async_reset_b || RSTB) begin
      out_b    <= 18'h0;
      out_wide <= 18'h0;
    end else if (CEB && select_b) begin
      if (DATA_WIDTH_B == 36) begin
        out_wide <= memory[{address_b[13:5], 1'b0}];
        out_b    <= memory[{address_b[13:5], 1'b1}];
      end else if (!WEB || WRITEMODE_B == "READBEFOREWRITE") begin
        if (DATA_WIDTH_B == 18) out_b <= memory[address_b[13:4]];
        else out_b <= {9'h0, address_b[3] ? memory[address_b[13:4]][17:9] : memory[address_b[13:4]][8:0]};
      end else if (WRITEMODE_B == "WRITETHROUGH") begin
        out_b <= data_b;
      end
    end
  end

endmodule
