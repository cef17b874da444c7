// Plan commands of the ctrl suite, included in tb_top
task automatic ctrl_command(input string command, input int fd, inout bit handled);
endtask
