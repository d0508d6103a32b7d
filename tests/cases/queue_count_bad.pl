# Bad input for the control proof: bit 0 of the close queue's decrement stuck at 0, which turns a
# queue of two into an empty one at the first pop. The proof must find the sequence that shows it.
s/queue_count <= queue_count - 1'b1;/queue_count <= (queue_count - 1'b1) & 2'b10;/ or die "no match\n";
