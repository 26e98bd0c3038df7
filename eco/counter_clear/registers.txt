# Registers whose next state the change touches
u_regs.distances[*]
u_regs.merges[*]
u_regs.hits[*]
u_regs.misses[*]
u_regs.dropped[*]
u_regs.axi_errors[*]
