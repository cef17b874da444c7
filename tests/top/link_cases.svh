// Plan commands of the link suite, included in tb_top
task automatic link_command(input string command, input int fd, inout bit handled);
endtask
