s/assign port_update = csr_phase ||/assign port_update = !csr_phase ||/
