source /nonexistent/helper.tcl
