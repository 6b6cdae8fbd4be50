// Alive counter sequences: counter maximum, maximum step, counter is byte, then counter and verdict
// pairs (P pass, R REPEAT, S SEQUENCE). The first PDU of every row starts the sequence. A pair may give
// the payload length after a colon (8 bytes otherwise), and "-" is a spacer PDU of another handle on the
// same lane. All PDUs of a row go back to back in one container.

counter_case(14,  2, 0, "13P 14P 0P");
counter_case(14,  2, 0, "13P 0P 13S 1S 2P 5S 5R");
counter_case(14,  1, 0, "12P 13P 14P 0P 1P 14S 1S 2P");
counter_case(14,  1, 1, "14P 0P 15S 1P 200S 2P");
counter_case(255, 15, 1, "250P 255P 0P 15P 31S 46P 46R");
counter_case(15,  3, 0, "3P 6P 9P 13S 0P 1P 5S");
counter_case(7,   2, 0, "7P 1P 9S 3P 3R 4P");
counter_case(14,  0, 0, "5P 5P 1P 9P");
counter_case(255, 1, 1, "0P 1P 2P 2R 2R 3P 5S 6P");

// Counter above the maximum on a cleared entry: the state stays not valid and only counts the error
counter_case(14,  1, 0, "15S 0P 1P");
counter_case(14,  1, 1, "200S 0P 1P");

// SEQUENCE takes the counter, so a repeat of it is REPEAT and the next step passes
counter_case(14,  1, 0, "13P 1S 1R 2P");

// Four counters lost with maximum 3 (the sender went 0 1 2 3 0 1) alias to a step of 1
counter_case(3,   1, 0, "0P 1P");

// One handle back to back across payload lengths, and with spacers of its lane between
counter_case(255, 1, 1, "1:8P 2:20P");
counter_case(255, 1, 1, "1:20P 2:8P");
counter_case(255, 1, 1, "1P - - 2P - - 3P");
counter_case(255, 1, 1, "1:32P - 2:64P - - 3:4P 4:17P");

// A three- or four-beat PDU and a one-beat PDU of the same handle back to back, in both orders
counter_case(255, 1, 1, "1:64P 2:8P");
counter_case(255, 1, 1, "1:64P 1:8R");
counter_case(255, 1, 1, "1:64P 3:8S");
counter_case(255, 1, 1, "1:8P 2:64P");
counter_case(255, 1, 1, "1:8P 1:64R");
counter_case(255, 1, 1, "1:8P 3:64S");
counter_case(255, 1, 1, "1:40P 2:8P");
counter_case(255, 1, 1, "1:40P 1:8R");
counter_case(255, 1, 1, "1:40P 3:8S");
counter_case(255, 1, 1, "1:8P 2:40P");
counter_case(14,  1, 0, "14:64P 0:8P 0:64R 1:8P 3:49S 4:4P");
counter_case(255, 2, 1, "10:48P 12:4P 12:33R 15:16S 16:48P 16:5R");
