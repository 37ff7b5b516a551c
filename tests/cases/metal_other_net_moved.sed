# lengthens one Metal3 wire of _000002_, a net that no change list names, so the splice check must stop
/^    - _000002_ /,/;$/s/^\(      + ROUTED Metal3 ( 957600 1887480 ) ( \)961920 \* )$/\1962400 * )/
