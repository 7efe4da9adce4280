s/ out_ready}\]/ out_ready_late}]/
