// State bypass cases: one handle H and three other handles X, Y and Z of the same lane, one 12-byte PDU
// per ingress word, all words of a row on consecutive cycles. A word of H gives its counter and verdict
// (P pass, R REPEAT, S SEQUENCE) under counter maximum 255 and maximum step 1. X, Y and Z step by one
// and pass. Every row starts on a cleared entry of H.

// H's next PDU 1 to 7 PDUs after the last, each gap with a pass, a repeat and a sequence loss
// (spacing 4 is H X Y Z H)
bypass_case("1P 2P 2R 4S 5P");
bypass_case("1P X 2P X 2R X 4S X 5P");
bypass_case("1P X Y 2P X Y 2R X Y 4S X Y 5P");
bypass_case("1P X Y Z 2P X Y Z 2R X Y Z 4S X Y Z 5P");
bypass_case("1P X Y Z X 2P X Y Z X 2R X Y Z X 4S X Y Z X 5P");
bypass_case("1P X Y Z X Y 2P X Y Z X Y 2R X Y Z X Y 4S X Y Z X Y 5P");
bypass_case("1P X Y Z X Y Z 2P X Y Z X Y Z 2R X Y Z X Y Z 4S X Y Z X Y Z 5P");

// H in every subset of the four places before its last PDU, which must step from the newest of them
bypass_case("1P X Y Z X 2P");
bypass_case("1P X Y Z 2P 2R");
bypass_case("1P X Y 2P Z 3P");
bypass_case("1P X Y 2P 3P 3R");
bypass_case("1P X 2P Y Z 3P");
bypass_case("1P X 2P Y 3P 3R");
bypass_case("1P X 2P 3P Y 4P");
bypass_case("1P X 2P 3P 4P 4R");
bypass_case("1P 2P X Y Z 3P");
bypass_case("1P 2P X Y 3P 3R");
bypass_case("1P 2P X 3P Y 4P");
bypass_case("1P 2P X 3P 4P 4R");
bypass_case("1P 2P 3P X Y 4P");
bypass_case("1P 2P 3P X 4P 4R");
bypass_case("1P 2P 3P 4P X 5P");
bypass_case("1P 2P 3P 4P 5P 5R");
