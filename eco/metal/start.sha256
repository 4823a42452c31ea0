ab300ea0776328eba7e0c91308275cf2906b8cd8815b54635353b86910aab259  base/6_final.def
b1b2f1ecbe0e06ba0aba69da1934ca2872e7fd20813096c95d96c3ee49d91173  eco/6_final.def
