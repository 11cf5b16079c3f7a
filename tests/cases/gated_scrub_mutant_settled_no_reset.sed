s/settled_q <= 1'b0;/settled_q <= copy_select[2] ? settled_q : 1'b0;/
