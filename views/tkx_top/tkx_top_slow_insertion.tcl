set part_insertion_ns 3.571
