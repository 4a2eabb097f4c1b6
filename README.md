## Test

CI runs `.ci/run`, which calls the test command below. It prints each step and ends with a line of passes and failures.

    make test

The tools behind each step are listed in `tools/README.rst`.
