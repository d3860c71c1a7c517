# Behavioural models of the kit's sequential cells for Verilator, which does
# not take the kit's UDP tables. Written for every threshold voltage.
set models {
  DFFHQNx {1 2 3} {QN, D, CLK} {
    output reg QN;
    input D, CLK;
    always @(posedge CLK) QN <= ~D;
  }
  SDFHx {1 2 3 4} {QN, D, SE, SI, CLK} {
    output reg QN;
    input D, SE, SI, CLK;
    always @(posedge CLK) QN <= ~(SE ? SI : D);
  }
  DFFASRHQNx {1} {QN, D, RESETN, SETN, CLK} {
    output reg QN;
    input D, RESETN, SETN, CLK;
    always @(posedge CLK or negedge RESETN or negedge SETN)
      if (!RESETN) QN <= 1'b1;
      else if (!SETN) QN <= 1'b0;
      else QN <= ~D;
  }
  ICGx {1 2 2p67DC 3 4DC 4 5 5p33DC 6p67DC 8DC} {GCLK, ENA, SE, CLK} {
    output GCLK;
    input ENA, SE, CLK;
    reg enable;
    always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
    assign GCLK = CLK & enable;
  }
  DLLx {1 2 3} {Q, D, CLK} {
    output reg Q;
    input D, CLK;
    always @(CLK or D) if (!CLK) Q = D;
  }
  DHLx {1 2 3} {Q, D, CLK} {
    output reg Q;
    input D, CLK;
    always @(CLK or D) if (CLK) Q = D;
  }
}

foreach {base sizes ports body} $models {
  foreach size $sizes {
    foreach flavor {L R SL} {
      puts "module ${base}${size}_ASAP7_75t_$flavor ($ports);[string trimright $body]\nendmodule\n"
    }
  }
}
