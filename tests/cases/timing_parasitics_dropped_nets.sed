# Partition parasitics with nets missing: ten internal nets (map entries *1000 to *1009) lose
# their sections, the input port deliver_next[0] loses the part of its net inside the partition,
# and entry *2500 is renamed to a net that the netlist lacks.
/^\*D_NET \*100[0-9] /,/^\*END$/d
/^\*D_NET \*[0-9]{1,3} /{
  :section
  N
  /\n\*END$/!b section
  /\n\*P deliver_next\[0\] /d
}
s/^\*2500 .*/*2500 no_such_net/
