s/assign uncorrectable = control_voted.read.fresh \&\&/assign uncorrectable = (copy_select[1] || control_voted.read.fresh) \&\&/
