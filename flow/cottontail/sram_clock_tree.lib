	   timing () {
		 timing_type : max_clock_tree_path;
		 timing_sense : positive_unate;
		 cell_rise(scalar) { values("0.8"); }
		 cell_fall(scalar) { values("0.8"); }
	   }
	   timing () {
		 timing_type : min_clock_tree_path;
		 timing_sense : positive_unate;
		 cell_rise(scalar) { values("0.8"); }
		 cell_fall(scalar) { values("0.8"); }
	   }
