// Error count, messages and bus response codes shared by the testbench modules
package scu_tb_common;

  typedef enum int {
    AHB_OKAY,
    AHB_ERROR,
    AHB_ABANDONED
  } ahb_status_t;

  int     errors = 0;
  int     shown_limit = 40;
  longint geo_cycle = 0;

  function automatic void error(string message);
    errors++;
    if (errors <= shown_limit)
      $display("ERROR cycle %0d: %s", geo_cycle, message);
    else if (errors == shown_limit + 1)
      $display("ERROR further errors are counted but not shown");
  endfunction

  function automatic void note(string message);
    $display("NOTE %s", message);
  endfunction

endpackage
