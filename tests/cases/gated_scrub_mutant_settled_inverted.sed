s/|| inject_here || inject_valid_q || !settled_q;/|| inject_here || inject_valid_q || (copy_select[1] ? settled_q : !settled_q);/
