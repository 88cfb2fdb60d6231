package pcc_pkg;

  // equalizer size, 2 to 4
  parameter int EQ_TAPS = 2;

  parameter int SMP_W = 10;
  parameter int RES_W = 12;
  parameter int SYM_W = 4;
  parameter int LMS_DELAY = 6;

endpackage
