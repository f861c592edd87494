# Stands for the layout that the reports in this folder were made on
