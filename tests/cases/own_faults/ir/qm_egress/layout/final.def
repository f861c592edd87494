# Stands for the layout that the run of this report read
