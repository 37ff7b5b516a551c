/^mv_data\[0\] /{
h
d
}
/^mv_data\[1\] /G
